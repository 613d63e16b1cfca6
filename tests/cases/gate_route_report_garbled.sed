# a line in the router's report that is no part of a violation
$s/^$/Short between _00001_ and VSS at (10.0, 10.0) um on M2/
