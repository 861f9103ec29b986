# Memory test select

# Find the driver of the host's BIST select
# Case analysis on this pin holds every wrapper's test multiplexer to one side, so function and memory
# test paths are timed in separate modes.
set bist_select [get_pins -of_objects [get_nets u_core.u_host.u_bist.bist_select] -filter "direction == output"]
