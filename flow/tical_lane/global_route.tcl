# The data flow runs north through the partition, so M3 and M5 carry most of its wiring and overflow
# where the slope history and the adc capture sit, while M4 and M6 stay under 40 % used. Global
# routing reserves 10 % of their tracks for pin access instead of the platform's 25 %.
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M5 0.10
