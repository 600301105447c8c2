^u_search_control\.(capture_q\[[0-9]\]\[22\]|tree_q|best_(cost|row|column)_q|done_(cost|row|column)_q)|^cfg_rdata\[24\]$
