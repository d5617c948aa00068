# the new logic's paths: name, start pin, end pin
reset_to_ready u_reset_control.rst$_DFF_P_/CLK u_vertex_store.vtx_ready$_DFF_P_/D
any_to_ready - u_vertex_store.vtx_ready$_DFF_P_/D
