source flow/koper_fma/setup.tcl

# signal routing allowed onto a power layer
set max_routing_layer M8
