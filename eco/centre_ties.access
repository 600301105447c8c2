u_search_control.g_cost_pass\[1\].g_entry\[1\].cost_q\[1\]$_DFFE_PP_
