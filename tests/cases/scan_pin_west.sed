# slice 1's first scan input pin moved from the north edge to the west edge
/^    - scan_in\[32\] + NET/,/;$/s/\(FIXED\|PLACED\) ( [0-9]* [0-9]* ) N ;/\1 ( 34 200000 ) N ;/
