# TARGETS
# Each entry is a bound (max or equal), a value and its unit. The latency
# entries are offsets from the delay-line depth D, because the bound moves
# with D cycle for cycle.
set targets {
  slvt_cell_share         {max   35  %}
  hold_buffer_area_share  {max   8   %}
  latency_bound           {max   38  {cycles over D}}
  latency                 {equal 35  {cycles over D}}
  samples_per_cycle       {equal 100 samples}
  tap_arrival_spread      {max   20  ps}
  insertion_delay         {max   600 ps}
  clock_skew              {max   100 ps}
  leakage_reduction       {min   25  %}
}

# Standard-cell leakage at SS of release 2.0's final netlists, in uW, as
# scripts/check_leakage.tcl measures it on the build of make release RELEASE=2.0
set leakage_baseline_uw {
  slice_group 158.89
  corner_turn 90.69
  xbar_top    41.60
}
