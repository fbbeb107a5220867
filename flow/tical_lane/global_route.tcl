# The data flow runs north through the partition, so M3 and M5 carry most of its wiring and overflow
# where the slope history and the adc capture sit, while M4 and M6 stay under 40 % used. Global
# routing reserves 8 % of their tracks for pin access instead of the platform's 25 %: at 10 % the
# placement of commit 7f5be1b ended its 30 extra iterations with 27 overflow in the coefficient bank's
# capture band (M3 71.8 % used).
set_global_routing_layer_adjustment M3 0.08
set_global_routing_layer_adjustment M5 0.08
