# Reading in OpenSTA with checks, shared by the flat sessions and the hand-off constraints check

# Reading with checks
# A message from any reader, such as a cell or pin that is not found, a black box or a SPEF line that matches
# nothing, ends the session, because OpenSTA would go on and time a design with holes in it. Only messages that
# match one of the expected patterns pass.
proc read_checked {what script {expected {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set report [sta::redirect_string_end]
  if {$failed} {
    puts $report
    error "$what: $message"
  }
  foreach line [split $report "\n"] {
    if {![regexp {Warning|Error} $line]} {
      continue
    }
    set known 0
    foreach pattern $expected {
      if {[regexp $pattern $line]} {
        set known 1
      }
    }
    if {!$known} {
      puts $report
      error "$what: $line"
    }
    puts $line
  }
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}
