# the core_pll root loaded with 60 fF more, as a long detour of its first wire would give
set_load 60 [get_ports core_pll]
