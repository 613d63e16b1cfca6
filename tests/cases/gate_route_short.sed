# a short in the router's report, on the empty line added at its end
$s/^$/violation type: Short\n\tsrcs: net:_00001_ net:VSS\n\tbbox = (10.0000, 10.0000) - (10.0500, 10.0200) on Layer M2/
