Run s3: lane pair regions
=========================

Every cell whose fan-out reaches the ``opnd_`` outputs of one lane pair and
no other was fenced, for global placement, under that pair's pin slot in the
south band. The walk goes back from the pair's output pins through all
inputs but clock and scan pins; a cell reached from two pairs belongs to
none. Each pair owns about 350 um2, of which the lane map's share (about
35 um2) is left free. The south edge was cut into 17 equal slots, the
pairs' and a central one for the shared outputs.

The south band's centre line fell from 5,390 routes to 3,445, and the
crossbars now cross it with column data and little else. The north band got
worse, because the scheduler's two boxes left the write path a 30 um strip
at the centre::

    band     layer    routes   tracks    usage
    south    M4         1320     1575    83.8%
    north    M2         1725     1716   100.5%

======================  ==========  ==========
figure                  s1          s3
======================  ==========  ==========
placed WNS              -242.2 ps   -133.7 ps
global route WNS        -397.5 ps   -272.4 ps
south centre, M4        118.4%      83.8%
north centre, M2        59.8%       100.5%
die over capacity       43%         39%
======================  ==========  ==========
