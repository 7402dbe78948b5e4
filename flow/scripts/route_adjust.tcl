# capacity kept free for the detailed router, set here so that the placer keeps its own
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# extracted loads come out above the global route's estimate, enough to break the SRAM
# pins' slew and capacitance limits: the repair after global routing fixes with margin
set ::env(CAP_MARGIN) 30
set ::env(SLEW_MARGIN) 20
