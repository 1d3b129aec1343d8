# The routing log of the two-gate edit with the router's count raised by the
# two markers of extra_markers.rpt
/^METAL ROUTE: router violations [0-9]+$/ { $NF += 2 }
{ print }
