# layer adjustment
# at the platform's 25% reserve, global routing of run 11 still kept 118 tracks of overflow beside
# the arbiter after 25 extra rounds (runs/top_run11.rst). the lane routed globally at 20% with no
# overflow, so the top takes the same figure on M2 to M7. placement keeps the platform's figure.
set_global_routing_layer_adjustment M2-M7 0.20
