# laypnr's read_spef -path finds the instance and then looks it up again by its plain name, which
# fails for a generate name with brackets (g_lane[0].u_lane). Its inner command takes the escaped name.
proc read_partition_spef {instance file} {
  ::lp::read_spef -path [string map {[ \\[ ] \\]} $instance] $file
}
