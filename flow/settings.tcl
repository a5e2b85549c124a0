# Floorplan, scan and run settings of prach_analyzer, read by the layout stages and checks/floorplan_check

# run
set flow(threads) 8
set flow(seed) 1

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
# the clock buffer of each group's flops, one of the tree's leaf cells
set flow(spare_clock_buffer) BUFx4_ASAP7_75t_L

# clock tree (ps)
set flow(clock_max_skew) 30
# at the clock pins, sign-off's limit at the typical corner
set flow(clock_max_slew) 60
# Sink clusters at the lowest level of the tree: up to 32 sinks over 80 um. The clock gates of release 1.4
# split the registers into many small groups, and with the builder's own clusters (16 sinks a leaf buffer on
# average, against 31 before) the tree had 680 leaf buffers, depth 7 to 9 and 311 to 331 ps of latency at
# the tree's estimate, which the core reset's path to the port gates could not take. On the same placed
# database clusters of 32 gave 563 leaf buffers, depth 6 to 7 and 289 to 303 ps. A full leaf of 32 with a
# spare group's four flops added went to 61.7 ps at TT, over the 60 ps aim, so clusters take 28 and leave
# room for a group on its nearest leaf. A clock buffer of the group's own, below the leaf, clocked the
# spares 60 ps late (73.9 ps of register skew), and above it, on the long wire, took 116 ps of slew.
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
# margin covers what the 500 worst setup paths of the final layout lose from that stage to sign-off.
# placement: ideal clocks hide the tree's skew (32 to 47 ps at SS), and repair after the tree pads hold on
# a few register paths (two buffers, 42 ps at SS); the worst of the 500 paths, an APB address register into
# the register read mux that global-route repair padded for hold, lost 88.6 ps
set flow(setup_margin_place) 90
# clock tree: two hold buffers that global-route repair adds where hold changes with the routed clock wires
# (42 ps at SS), and the wire estimate (placement estimates against global routes, within 15 ps)
set flow(setup_margin_cts) 60
# global route: extraction read 15 ps less to 13 ps more than the global-route estimates
set flow(setup_margin_groute) 25
# detailed route: sign-off read 3 to 7 ps more than the flow's own extraction on register paths, but the
# reset arcs to the port gates lost 4.4 and 5.5 ps in two runs
set flow(setup_margin_route) 10
# routed change: it reads sign-off's own parasitics, so it repairs setup to the release target of 25 ps at
# SS, and 5 ps more for the nets that it routes again
set flow(setup_target_eco) 30
# hold at FF fell up to 7.5 ps from the tree's estimates to global routes and 4 ps more on extraction; the
# routed change repairs on sign-off's parasitics, and sign-off then read 5.1 ps at FF. Every stage repairs
# only the ends under this margin.
set flow(hold_margin) 5
# The change stage repairs hold 1 ps further, since its own routing of the repaired nets moved hold at FF
# by up to 0.6 ps after the repair (+4.5 ps at sign-off against the 5 ps of the target).
set flow(hold_margin_eco) 6
# Leakage recovery in the change stage: setup slack (ps) that an SLVT cell's outputs must keep in every mode
# for it to go back to LVT. The 500 worst paths, on which the wire model and the stage margins are judged,
# end at 135 to 169 ps. A path of 1.0 ns holds about ten such cells at 5 to 10 ps each, so a path that had
# 250 ps stays clear of that set. Lower settings gave back more leakage but broke the stage margins: at
# 100 ps the recovery took up to 150 ps from paths of the set, and from 120 ps, with the SLVT cells put
# back on every path that the swaps brought under 160 ps or under the thousandth smallest slack plus 10 ps,
# paths of the set still lost up to 30 ps past a margin.
set flow(leakage_recovery_slack) 250
