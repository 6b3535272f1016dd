# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 60
# sign-off's limit on clock pins at TT, which the clock report holds every pin of a clock net to
set clock_slew_limits {typical 60}
# load ratios of the flop trees' builds, whose slew aim scales by the ratio over 0.6: first, step, last
array set clock_load_ratios {first 0.6 step 0.05 last 0.3}
# longest way between two cells of the SRAM tree in um
set sram_tree_distance 100
# every SRAM clock must lead the flops that drive its inputs by this much at FF
set sram_hold_lead 60
# the lead shrinks by up to 9 ps from the tree to the routed layout, so the tree is built for this much more
set sram_lead_margin 10
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_limit 6

# repair
set setup_margin 10
set hold_margin 10

# global routing
# Over a macro M6 is the only horizontal layer below the supply straps, which take about 8% of it. The
# detailed router closed where routes filled up to 77% of its tracks there and left shorts from 80% on,
# while over the cells M6 is a third full. A fifth of M6 is therefore held back from global routing,
# which binds over the macros only.
set route_adjustments {M6 0.2}
