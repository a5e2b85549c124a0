# Floorplan, scan and run settings of prach_analyzer, read by the layout stages and checks/floorplan_check

# run
set flow(threads) 8
# The placer's seed. On release 2.1's netlist seed 1 left placement 83.4 ps short (the stream ports' logic
# 64 um further from its pins than on release 2.0) and the correlator's products 20 ps short on the global
# routes, whose repair then took 1,426 SLVT buffers and leakage to 2.9426 mW, over the 2.935 mW goal. Seed 2
# placed within 40.4 ps and took 117. Seed 1 stays the second seed of the stage margins.
set flow(seed) 2

# floorplan
set flow(utilization) 0.52
set flow(utilization_tolerance) 0.05
set flow(aspect) 2.5
set flow(core_margin) 2.16
set flow(channel_min) 15.0
set flow(channel_share) 0.55
set flow(west_share) 0.65
set flow(macro_halo_x) 0.4
set flow(macro_halo_y) 1.0
set flow(top_signal_layer) M7

# power grid
set flow(rail_pitch) 0.54
set flow(m5_pitch) 5.4
set flow(m6_pitch) 5.4
set flow(m7_pitch) 21.6
set flow(m8_pitch) 21.6
set flow(m9_pitch) 21.6

# scan
set flow(scan_chains) 8
# rows in a strip of the serpentine, near sqrt(3 x band width x core height / flops a band)
set flow(scan_strip_rows) 12
# order after the tree: the arrival by which a chain may climb from leaf to leaf (ps), the link length above
# which a leaf ends on a flop with setup slack to spare (um), and that slack (ps)
set flow(scan_leaf_tolerance) 2
# A scan link between two clock gates' branches loses the 5% derates on the clock paths that they do not
# share, about 10% of 100 to 150 ps below the split at FF, so the next leaf there must be clocked that
# much earlier (ps).
set flow(scan_branch_margin) 12
set flow(scan_long_link) 15
# the buffer that drives a link longer than that, beside the flop that feeds it
set flow(scan_link_buffer) BUFx2_ASAP7_75t_L
set flow(scan_exit_slack) 150

# placement
set flow(place_density) 0.60

# spare cells: a group as cell:count, its tie cell, the share of logic cells planned at placement and the
# least share, the reach planned from a register to a group centre and the reach checked to every cell (um)
set flow(spare_group) SDFHx1_ASAP7_75t_L:4,NAND2x1_ASAP7_75t_L:2,NOR2x1_ASAP7_75t_L:2,INVx1_ASAP7_75t_L:2,AOI22x1_ASAP7_75t_L:1,OAI22x1_ASAP7_75t_L:1,XOR2x1_ASAP7_75t_L:1,AO22x1_ASAP7_75t_L:1,BUFx2_ASAP7_75t_L:1
set flow(spare_tie) TIELOx1_ASAP7_75t_L
set flow(spare_plan_share) 0.012
set flow(spare_min_share) 0.010
set flow(spare_plan_reach) 24
set flow(spare_reach) 30

# detailed route: long nets of near-critical paths get twice the spacing from M4 up, chosen on the global
# routes by the span of their pins (um) and the setup slack at their driver (ps). 150 ps lies above the least
# slack of the 500 worst setup paths on release 2.1 (131.2). With spans from 30 um, 251 nets on release 2.1's
# global routes, spaced nets of 37 to 41 um extracted 0.63 to 0.75 times the estimate, and the stream's valid
# into the ingest registers, across two of them, read up to 5.2% slow at global route; from 50 um the rule
# takes 33 nets there, the core reset's three 65 um runs among them.
set flow(spaced_net_rule) LONG_SPACED
set flow(spaced_net_span) 50
set flow(spaced_net_slack) 150

# clock tree (ps)
set flow(clock_max_skew) 30
# at the clock pins, sign-off's limit at the typical corner
set flow(clock_max_slew) 60
# Sink clusters at the lowest level of the tree: up to 28 sinks over 80 um. The clock gates of release 1.4
# split the registers into many small groups, and with the builder's own clusters (16 sinks a leaf buffer on
# average, against 31 before) the tree had 680 leaf buffers, depth 7 to 9 and 311 to 331 ps of latency at
# the tree's estimate, which the core reset's path to the port gates could not take. On the same placed
# database clusters of 32 gave 563 leaf buffers, depth 6 to 7 and 289 to 303 ps. Release 1.4 took 28 to
# leave room for a spare group on a leaf; from release 1.5 the spares are sinks of the tree. On one placed
# database of release 1.5 clusters of 28, 32, 40 and 48 gave 250.6-272.6, 249.8-274.1, 241.0-267.7 and
# 250.8-270.3 ps at the tree's estimate, but layouts with clusters of 40 took 504 to 559 hold buffers
# against 280 to 401 with 28, so clusters stay at 28.
set flow(clock_cluster_size) 28
set flow(clock_cluster_diameter) 80
# SRAM clocks: lead over the registers' mean arrival at SS and its tolerance (ps) at the tree, and the band
# kept on the global routes, where padding buffers are added or taken out one a round. The tree's estimate
# read each lead 6 to 40 ps smaller than sign-off, the global routes within 6 ps. Hold buffers after the tree
# fell from 812 at a lead of 70 ps to 398 at 85 and 363 at 100, so the tree aims at 85. A pad moved a lead
# by 15 to 35 ps on the global routes, and a band of 89 to 101 ps let leads swing by a pad from round to
# round, so the band is 60 to 105 ps, within the specification's 40 to 110 with the 6 ps of estimate error.
set flow(sram_clock_lead) 85
set flow(sram_clock_tolerance) 10
set flow(sram_clock_route_low) 60
set flow(sram_clock_route_high) 105
set flow(sram_clock_route_rounds) 4
# The writes' hold is judged at FF, on the lead of each SRAM clock over the earliest register that writes into
# it, both midway between early and late. A write pin needs 50 ps of hold, 10 ps of uncertainty and the 5 ps
# margin. The shortest write path takes 38 ps at FF with the early derate (clock to QN 30 ps, and the 8 ps of
# the quickest pin's inverter and wire). The 5% derates on the unshared clock paths cost about 0.05 x (160 +
# 120) = 14 ps at FF, less the 4 ps that the shared root gives back. So the lead must be at least
# 65 - 38 + 14 - 4 = 37 ps at FF, or hold repair pads the writes. A pad ahead of a chain's last buffer moved
# the FF lead by 13 to 14 ps on the global routes, so a pad is only added where the FF lead keeps 15 ps above
# the bound.
# The stages aim 6 ps above the bound, since the global routes read the FF leads up to 4.6 ps above the
# routed layout's.
set flow(sram_clock_fast_low) 43
set flow(sram_clock_pad_delay_fast) 15
# the longest wire of a chain (um), the chain's buffer, the padding buffer and its delay at SS for the first
# correction (ps). Chains of BUFx12f took 0.7 mW more clock power than the single BUFx4 of release 1.0.
set flow(sram_clock_span) 60
# The chains are built from the technology's root buffer (SLVT BUFx16f): with the tree itself in SLVT above
# its leaves, BUFx8 chains left the far SRAMs (lane 2's twiddle table, 4 buffers from the root) 32 ps ahead
# of their earliest write register at FF, under the floor below.
set flow(sram_clock_buffer) BUFx16f_ASAP7_75t_SL
set flow(sram_clock_pad_buffer) BUFx4_ASAP7_75t_L
set flow(sram_clock_pad_delay) 15

# global route: share of each layer's capacity held back
set flow(groute_adjustment) 0.25

# Setup margins by stage and the hold margin (ps), each the slack that the stage's repair aims at. Each setup
# margin covers what the 500 worst setup paths of the final layout lose from that stage to sign-off, from the
# parts that checks/stage_loss splits the loss into (runs/release_1_5.rst).
# At 909 ps the set's data paths run up to 793 ps from the launching clock pin (release 1.5: 700 ps at 1.0 ns),
# so the parts that scale with them were derived again for the 1.1 GHz grade.
# placement: the constraints model the tree's skew, the derates on the clock paths that launch and capture do
# not share and the clock pins' slew ahead of the tree, and long scan links are buffered, so the margin covers
# the placement estimate's error on the set's wires, 6% of a data path of up to 793 ps (48 ps), hold buffers
# that repair after the tree puts on a path (none of the set had one in releases 1.4 and 1.5) and the paths that
# repair after the tree takes through other cells (up to 20 ps)
set flow(setup_margin_place) 90
# clock tree: the stage times on placement estimates, whose error on the set's data paths is up to 6% with the
# placement capacitance of flow/technology.py (48 ps of a 793 ps path), the tree's arrivals and pessimism move
# by up to 8 ps from its estimate to extraction, and a hold buffer that global-route repair puts on a path
# takes up to 20 ps at SS
set flow(setup_margin_cts) 75
# global route: the global-route estimate is held within 5% of extraction on every path of the set (the RC
# correlation check), 40 ps of a 793 ps data path, and the tree's arrivals and pessimism moved by up to 8 ps
# from the global-route estimate to extraction on release 1.5's layouts (a free capture register clocked
# earlier, its gated launch register less so)
set flow(setup_margin_groute) 50
# detailed route: sign-off read 3 to 7 ps more than the flow's own extraction on register paths, but the
# reset arcs to the port gates lost 4.4 and 5.5 ps in two runs
set flow(setup_margin_route) 10
# routed change: it reads sign-off's own parasitics, so it repairs setup to the release target of 25 ps at
# SS, and 5 ps more for the nets that it routes again
set flow(setup_target_eco) 30
# Hold is repaired after the tree, on the global routes after the leakage recovery, and in the routed change
# on sign-off's own extraction, each only at the ends under its margin. A buffer takes about 12 ps at FF, so an
# end repaired to 5 ps lands between 5 and 17 ps, and a second stage that repairs to 5 ps again on other
# estimates adds a buffer where the first would have served: with 5 ps at the tree and on the global routes,
# the paths through the hold buffers ended with a median of 18.7 ps at FF at sign-off. The estimated stages
# therefore repair only the ends under 0 ps, and the routed change, which reads the figures that sign-off
# will, brings every end to its margin, within each register's setup budget (flow/eco.tcl).
set flow(hold_margin_cts) 0
set flow(hold_margin_groute) 0
# The change stage repairs hold 1 ps further, since its own routing of the repaired nets moved hold at FF
# by up to 0.6 ps after the repair (+4.5 ps at sign-off against the 5 ps of the target).
set flow(hold_margin_eco) 6
# Leakage recovery on the global routes (recover_leakage in flow/common.tcl): the registers whose paths it
# leaves as they are, twice the 500 worst paths that the stage margins judge, and the slack kept above their
# floor (ps) for the estimate's error on the paths it slows
set flow(leakage_recovery_set) 1000
set flow(leakage_recovery_guard) 2
