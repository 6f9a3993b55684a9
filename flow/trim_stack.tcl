lassign $argv kit out top_layer
if {$top_layer eq "" || ![file isdirectory $kit]} {
  puts stderr "usage: trim_stack.tcl KIT_PLATFORM OUTPUT_FOLDER TOP_LAYER"
  exit 1
}
file mkdir $out

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc fail {message} {
  puts stderr "trim_stack: $message"
  exit 1
}

# TECHNOLOGY LEF
# Layers are listed bottom up, so every layer after the top metal goes. A via or
# via rule goes with any layer that it names.
set lef_in [file join $kit lef asap7_tech_1x_201209.lef]
set lines [split [read_text $lef_in] "\n"]

set removed {}
set past_top 0
foreach line $lines {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    if {$past_top} {
      lappend removed $name
    }
    if {$name eq $top_layer} {
      set past_top 1
    }
  }
}
if {!$past_top} {
  fail "layer $top_layer not found in $lef_in"
}

set kept {}
set block {}
set block_end ""
foreach line $lines {
  if {$block_end eq ""} {
    if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
      set block [list $line]
      set block_end "END $name"
      continue
    }
    lappend kept $line
    continue
  }
  lappend block $line
  if {[string trim $line] ne $block_end} {
    continue
  }
  set drop 0
  foreach block_line $block {
    if {[regexp {^\s*LAYER\s+(\S+)} $block_line -> layer] && $layer in $removed} {
      set drop 1
    }
  }
  if {!$drop} {
    lappend kept {*}$block
  }
  set block_end ""
}
if {$block_end ne ""} {
  fail "unterminated block in $lef_in"
}

set lef_out [join $kept "\n"]
foreach name $removed {
  if {[regexp "\\m$name\\M" $lef_out]} {
    fail "layer $name is still named in the trimmed LEF"
  }
}
write_text [file join $out tech_m1_$top_layer.lef] $lef_out

# LAYER RC
set rc_lines {}
foreach line [split [read_text [file join $kit setRC.tcl]] "\n"] {
  if {[regexp {set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> kind name] && $name ni $removed} {
    lappend rc_lines $line
  } elseif {![regexp {set_layer_rc} $line]} {
    lappend rc_lines $line
  }
}
write_text [file join $out setRC.tcl] [join $rc_lines "\n"]

# ROUTING TRACKS
set track_lines {}
foreach line [split [read_text [file join $kit openRoad make_tracks.tcl]] "\n"] {
  if {[regexp {^make_tracks\s+(\S+)} $line -> layer] && $layer in $removed} {
    continue
  }
  lappend track_lines $line
}
write_text [file join $out make_tracks.tcl] [join $track_lines "\n"]

# EXTRACTION RULES
# Metal numbers count from M1. A table that names a metal above the top one goes,
# and a model left without tables says so with an empty width table, as the
# kit's own top metal does.
set top_index [string range $top_layer 1 end]
set rule_lines [split [read_text [file join $kit rcx_patterns.rules]] "\n"]
set sections {}
set current {}
foreach line $rule_lines {
  if {[regexp {^(Metal\s|END DensityModel)} $line] && [llength $current] > 0} {
    lappend sections $current
    set current {}
  }
  lappend current $line
}
lappend sections $current

set rules_out {}
set header_index -1
set header_tables 0
foreach section $sections {
  set head [lindex $section 0]
  if {![regexp {^Metal\s+(\d+)\s+(\S+)(.*)$} $head -> metal model rest]} {
    if {$header_index >= 0 && $header_tables == 0} {
      lset rules_out $header_index [regsub {WIDTH Table \d+ entries:.*} [lindex $rules_out $header_index] "WIDTH Table 0 entries: "]
    }
    set header_index -1
    foreach line $section {
      lappend rules_out [regsub {^LayerCount\s+\d+} $line "LayerCount $top_index"]
    }
    continue
  }
  if {$metal > $top_index} {
    continue
  }
  set numbers [regexp -all -inline {\d+} $rest]
  set above 0
  foreach number $numbers {
    if {$number > $top_index} {
      set above 1
    }
  }
  if {$above} {
    continue
  }
  if {[string trim $rest] eq ""} {
    if {$header_index >= 0 && $header_tables == 0} {
      lset rules_out $header_index [regsub {WIDTH Table \d+ entries:.*} [lindex $rules_out $header_index] "WIDTH Table 0 entries: "]
    }
    set header_tables 0
    set width_line [lsearch -regexp $section {^WIDTH Table}]
    set header_index [expr {[llength $rules_out] + $width_line}]
  } else {
    incr header_tables
  }
  lappend rules_out {*}$section
}
write_text [file join $out rcx_patterns.rules] [join $rules_out "\n"]

set rules_text [join $rules_out "\n"]
if {[regexp -line "^Metal ([expr {$top_index + 1}]|1\[0-9\])\\M" $rules_text]} {
  fail "extraction rules still hold a metal above $top_layer"
}
puts "trim_stack: removed [join $removed { }] from the technology, tracks and RC set-up"
