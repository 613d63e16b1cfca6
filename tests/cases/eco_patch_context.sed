# the ECO patch as if written against the select loop before in_group was kept, which the frozen RTL must refuse
s/^   (\* keep \*) logic \[WARPS-1:0\] in_group;$/   logic [WARPS-1:0] in_group;/
