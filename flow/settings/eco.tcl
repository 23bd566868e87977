# run
set eco_threads 8
set route_seed 0

# setup repair on extracted wires, a few ps beyond the sign-off corner
set eco_setup_margin 5

# rounds of repair after the router, each routed and extracted again
set routed_repair_rounds 4

# useful skew
# The cls_chg_valid and turn_ok registers of the class state miss setup by the logic depth of
# one cone from turn, and the row_sent registers of the eligibility queue by the wire from
# elig_ready on the north edge. Their outputs feed short paths, and the hold repair that
# follows takes care of their data inputs. The clock pins of each group get a buffer of
# their own on each leaf net, which takes them 20 to 35 ps later at the slow corner.
set late_capture_registers {u_class.cls_chg_valid* u_class.turn_ok* u_elig.row_sent*}
set late_capture_buffer BUFx4_ASAP7_75t_SL

# the skew target of the specification, less a margin for the wire of each new leaf net
set clock_skew_limit 60.0
set clock_skew_margin 4.0
