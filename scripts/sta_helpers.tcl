# ------------------------------------------------------------------
# sta_helpers.tcl : file and report helpers of the timer checks
# ------------------------------------------------------------------

# Each check defines its own fail procedure before it sources this file.

proc need {path} {
  if {![file isfile $path]} {
    fail "missing $path"
  }
  return $path
}

proc read_file {path} {
  set channel [open [need $path] rb]
  set text [read $channel]
  close $channel
  return $text
}

# Output of a timer command as text; an error in it ends the run.
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail "[lindex $args 0]: $message"
  }
  return $text
}

proc section {title} {
  puts $::report "\n$title\n[string repeat - [string length $title]]"
}
