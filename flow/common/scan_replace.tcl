# Scan flops

# Swap every flop for its scan twin now, because scan_replace fails on IHP once the power grid exists
scan_replace
