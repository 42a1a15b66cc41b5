# Data delay of a timing path

# Launch clock arrival of a path, in ps
# A path's pins run back from the endpoint through the startpoint to the
# clock source, so the pin after the startpoint is the launching clock pin,
# and its latest propagated clock arrival is taken. The pin also holds the
# clock gate's data arrivals, which do not count. An ideal clock launches at
# its latency, which the constraints leave at 0, though its tag at the pin
# carries the delay of the unbuilt network. A path from an input port has no
# clock pin and counts from 0.
proc launch_arrival_ps {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set clock_pin ""
  set found 0
  foreach pin [[$path_end path] pins] {
    if {$found} {
      set clock_pin $pin
      break
    }
    set found [expr {[get_full_name $pin] eq $start}]
  }
  if {$clock_pin eq ""} {
    return 0.0
  }
  set launch ""
  set ideal 0
  set paths [[lindex [$clock_pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock ideal)*" [$path tag]]} {
      set ideal 1
    } elseif {[string match "*(clock prop)*" [$path tag]] && ($launch eq "" || [$path arrival] > $launch)} {
      set launch [$path arrival]
    }
  }
  $paths finish
  if {$launch eq "" && $ideal} {
    return 0.0
  }
  if {$launch eq ""} {
    error "launch_arrival_ps: no clock arrival at [get_full_name $clock_pin]"
  }
  return [expr {$launch * 1e12}]
}

# Data arrival less the launch clock's arrival, in ps
proc data_delay_ps {path_end} {
  return [expr {[$path_end data_arrival_time] * 1e12 - [launch_arrival_ps $path_end]}]
}
