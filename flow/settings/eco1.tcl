# run
set eco1_threads 8

# north input buffers
# Bound on the slew that a north input's buffer gives its loads, at the slow corner on
# extracted wires. It lies below the slew at every north input where the timing views
# and flat timing of release 1.0 parted, and above most of those where they agreed.
set north_input_slew_limit 60.0

# buffer sizes from the smallest up, each kept in its own threshold flavour
set north_input_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}

# A buffer further than this from the centre of its loads is moved towards them, so that
# it drives no long wire and the port net carries the rest.
set north_input_reach 40.0

# rounds of sizing and hold repair on extracted wires after the first route
set north_input_rounds 3

# Hold is repaired only under this margin, not the route stage's 10 ps. Hold buffers put
# into a north input's chain would drive its long wire with the slow slew that the ECO
# takes out, and sign-off's hold agreed with the flow's within 0.3 ps in release 1.0.
set eco1_hold_margin 2.0
