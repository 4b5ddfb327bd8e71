source [file dirname [info script]]/fastroute.tcl

# M6 carries no pins and no straps, and the grid's via stacks that cut its tracks under the M9 straps are counted
# as obstructions already. Over the main-TLB macros it is the only layer that runs east-west, so a held-back share
# there left the strap columns short by a track.
set_global_routing_layer_adjustment M6 0.0
