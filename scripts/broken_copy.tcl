# Damaged copies for the checks' twins

# Read the database to damage
proc read_broken_db {tool} {
  foreach name {BROKEN_DB BROKEN_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      puts "$tool: FAILED: $name is not set"
      exit 1
    }
  }
  if {![file exists $::env(BROKEN_DB)]} {
    puts "$tool: FAILED: no database $::env(BROKEN_DB)"
    exit 1
  }
  read_db $::env(BROKEN_DB)
}
