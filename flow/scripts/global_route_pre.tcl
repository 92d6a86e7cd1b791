# Before global routing

# Leave more of M2 and M3 free. In the first full pass they carried 43% and 36% of the global routes against 8 to 26% on M4 to M7, and M2 held most of the detailed router's violations.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
