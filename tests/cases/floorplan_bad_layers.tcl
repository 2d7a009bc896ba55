# Signal routing allowed up to M9

set max_routing_layer M9
