# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc tool_options {command} {
  global clock_max_skew
  switch $command {
    clock_tree_synthesis { return [list -max_skew $clock_max_skew] }
    default { return {} }
  }
}

# With the kit's extraction rules read, laypnr's estimates on global routes
# foretell extraction. -flow keeps them when setRC.tcl is sourced again.
proc use_extraction_rules {} {
  global kit_dir
  set_extraction_rules_file -flow $kit_dir/rcx_patterns.rules
}

# laypnr's repairs also buffer nets against crosstalk, which no limit asks
# for. Over the hardened groups that added 4,400 buffers to the top and its
# global route overflowed, so those cures are left out.
proc limit_repairs {} {
  set_signoff_parts -noise_cures 0
}
