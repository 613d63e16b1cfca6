Run s5: regions for global placement only
=========================================

Run s4's floorplan, with every region removed after global placement so
that repair and legalization run unfenced. The largest legalization move
fell from 235 um to 9 um and placed WNS from -597.6 ps to -126.5 ps.
Global route was as congested as in s4 (83% of the die over capacity,
87,349 gcell edges short), which confirmed that the channel regions, not the
legalizer, caused the congestion.

==========================  ==========  ==========
figure                      s4          s5
==========================  ==========  ==========
placed WNS                  -597.6 ps   -126.5 ps
largest legalization move   234.7 um    9.0 um
edges short of tracks       93,591      87,349
==========================  ==========  ==========
