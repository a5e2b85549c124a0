# clk_core period of the speed grade (ps)

# The layout is built for the 1.1 GHz grade. Sign-off of the 1.0 GHz grade sets CORE_PERIOD to 1000, and
# every bound below that stands for one core cycle follows it.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 909
}
