# every AO22x1 cell moved to the west end of its row, more cells than the ECO may change
/^    - [^ ]* AO22x1_ASAP7_75t_L /s/( [0-9]* \([0-9]*\) ) \([NSEWF]*\) ;$/( 540 \1 ) \2 ;/
