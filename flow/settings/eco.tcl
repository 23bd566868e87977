# run
set eco_threads 8
set route_seed 0

# setup repair on extracted wires, a few ps beyond the sign-off corner
set eco_setup_margin 5

# rounds of repair after the router, each routed and extracted again
set routed_repair_rounds 4

# useful skew
# The cls_chg_valid and turn_ok registers of the class state miss setup by the logic depth of
# one cone from turn. Their outputs feed short paths, and the hold repair that follows takes
# care of their data inputs. The clock pins of each group get a buffer of their own on each
# leaf net, which takes them 20 to 35 ps later at the slow corner.
set late_capture_registers {u_class.cls_chg_valid* u_class.turn_ok*}
set late_capture_buffer BUFx4_ASAP7_75t_SL

# the skew target of the specification, less a margin for the wire of each new leaf net
set clock_skew_limit 60.0
set clock_skew_margin 4.0

# early clock pins are given leaf buffers until the spread of clk is under the skew target
# less this margin, and at most this many
set clock_early_margin 4.0
set clock_early_buffers_max 64

# The last sizing of the north input buffers aims this far under their bound, since the
# nets routed again after it come out a few ps slower than their extraction before
# (63.0 ps against the bound of 60 in a trial without it).
set north_input_slew_margin 5.0

# A chain still over the bound at its largest useful size has a wire that is too long for
# any buffer, so each of its buffers moves to within this reach of its own loads (two
# inputs of a trial, at 62.3 ps, had a 50 um wire from the port buffer to the next one).
set north_input_spread_reach 25.0

# rounds of north input sizing after the routed repair (run r23's first trial: one round left
# deq_length[6] at 62.3 ps, its buffer pushed 4.5 um aside by the move of another chain)
set north_input_rounds 3
