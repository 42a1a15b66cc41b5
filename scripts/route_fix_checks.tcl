# Marker report and DEF net comparison

# Read a detailed route report into a list of markers
# Each marker is a dict of type, sources, box and layer. The router writes
# three lines for each: the type (some, such as Corner Spacing, in two
# words), a tab and its sources, a tab and its box.
# Any other line stops the read.
proc route_markers {report} {
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set markers {}
  set number 0
  set expect type
  foreach line $lines {
    incr number
    if {$line eq "" && $expect eq "type"} {
      continue
    }
    switch -- $expect {
      type {
        if {![regexp {^violation type: (\S+(?: \S+)*)$} $line -> type]} {
          error "$report line $number: expected a violation type, read '$line'"
        }
        set expect srcs
      }
      srcs {
        if {![regexp {^\tsrcs:((?: \S+)+)$} $line -> sources]} {
          error "$report line $number: expected the sources, read '$line'"
        }
        foreach source $sources {
          if {![regexp {^(net|inst|iterm|bterm|obs|blockage):\S+$} $source]} {
            error "$report line $number: unknown source '$source'"
          }
        }
        set expect bbox
      }
      bbox {
        set number_pattern {-?[0-9]+\.[0-9]+}
        if {![regexp "^\\tbbox = \\(($number_pattern), ($number_pattern)\\) - \\(($number_pattern),\
            ($number_pattern)\\) on Layer (\\S+)\$" $line -> x1 y1 x2 y2 layer]} {
          error "$report line $number: expected the box, read '$line'"
        }
        lappend markers [dict create type $type sources [split [string trim $sources] " "] \
          box [list $x1 $y1 $x2 $y2] layer $layer]
        set expect type
      }
    }
  }
  if {$expect ne "type"} {
    error "$report ends inside a marker"
  }
  return $markers
}

# Split a DEF into its via definitions, its net records and the rest
# Returns a list of three: the lines of the VIAS section, a dict of each
# net's record from its "- name" line to the next, and the other lines.
proc def_records {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set vias {}
  set nets [dict create]
  set outside {}
  set section ""
  set name ""
  set record {}
  foreach line $lines {
    switch -glob -- $section,$line {
      ,VIAS* {
        set section vias
        lappend vias $line
      }
      ,NETS* {
        set section nets
        lappend outside $line
      }
      , - ,* {
        lappend outside $line
      }
      vias,* {
        lappend vias $line
        if {$line eq "END VIAS"} {
          set section ""
        }
      }
      nets,* {
        if {$line eq "END NETS" || [regexp {^    - (\S+)} $line -> next_name]} {
          if {$name ne ""} {
            dict set nets $name [join $record \n]
          }
          if {$line eq "END NETS"} {
            set section ""
            set name ""
            lappend outside $line
            continue
          }
          set name $next_name
          set record {}
        } elseif {$name eq ""} {
          error "$path: line '$line' before the first net"
        }
        lappend record $line
      }
    }
  }
  return [list $vias $nets $outside]
}

# Name the nets whose records differ between two DEFs
# The text outside VIAS and NETS must be equal, and the second file must keep
# every via definition of the first; it can add some. A net present in one
# file only counts as changed.
proc changed_def_nets {before_path after_path} {
  lassign [def_records $before_path] before_vias before_nets before_outside
  lassign [def_records $after_path] after_vias after_nets after_outside
  if {$before_outside ne $after_outside} {
    error "$after_path differs from $before_path outside its vias and nets"
  }
  foreach line [lrange $before_vias 1 end] {
    if {$line ni $after_vias} {
      error "$after_path lacks the via line '$line'"
    }
  }
  set changed {}
  dict for {name record} $before_nets {
    if {![dict exists $after_nets $name] || [dict get $after_nets $name] ne $record} {
      lappend changed $name
    }
  }
  dict for {name record} $after_nets {
    if {![dict exists $before_nets $name]} {
      lappend changed $name
    }
  }
  return $changed
}
