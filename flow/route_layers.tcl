# Routing layers

# Signals use M2 to M7. The global router applies its clock range only to clock nets without a register
# clock pin, which are the trunk nets feeding clock buffers and the clock gate, so they stay on M5-M6.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M5-M6
