# Content stamp of a stage's inputs

package require json

proc file_hash {path} {
  if {![file isfile $path]} {
    puts stderr "stamp: missing input $path"
    exit 1
  }
  return [lindex [exec sha256sum $path] 0]
}

set stamp [lindex $argv 0]
set lines {}
foreach item [lrange $argv 1 end] {
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*=} $item]} {
    lappend lines "value $item"
    continue
  }
  lappend lines "[file_hash $item] $item"

  # Add the sources that a design description lists
  if {[file extension $item] eq ".json"} {
    set handle [open $item]
    set description [json::json2dict [read $handle]]
    close $handle
    foreach key {files inc} {
      if {![dict exists $description $key] || [dict get $description $key] eq "null"} {
        continue
      }
      foreach source [dict get $description $key] {
        if {[file isdirectory $source]} {
          foreach header [lsort [glob -nocomplain -directory $source *]] {
            lappend lines "[file_hash $header] $header"
          }
        } else {
          lappend lines "[file_hash $source] $source"
        }
      }
    }
  }
}

# Rewrite the stamp only when a hash changes
# A fresh checkout then redoes nothing, because make sees only the stamp dates.
set content "[join $lines \n]\n"
set previous ""
if {[file exists $stamp]} {
  set handle [open $stamp]
  set previous [read $handle]
  close $handle
}
if {$content ne $previous} {
  file mkdir [file dirname $stamp]
  set handle [open $stamp w]
  puts -nonewline $handle $content
  close $handle
  puts "stamp: [file tail $stamp] changed"
}
