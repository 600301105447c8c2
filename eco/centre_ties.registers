^u_search_control\.(capture|tree)_distance_q
