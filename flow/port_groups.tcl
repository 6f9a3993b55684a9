# INTERFACE GROUPS
# Ports of each interface, as the constraints group them
set port_groups {
  stubs       in  {stub*_valid stub*_sof stub*_data[*]}
  tracks      in  {trk_valid trk_sof trk_data[*]}
  candidates  out {cand_valid cand_sof cand_data[*]}
  ahb_in      in  {hresetn ahb_hsel ahb_haddr[*] ahb_hwrite ahb_hsize[*] ahb_htrans[*] ahb_hready ahb_hwdata[*]}
  ahb_out     out {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  scan_in     in  {scan_in[*]}
  scan_out    out {scan_out[*]}
}

# Worst setup and hold slack through every port of the groups, and for the
# worst port of each group the clock reconvergence credit of its path. A port
# without a timed path is written as INF.
proc write_port_slacks {path corner mode view} {
  set channel [open $path w]
  puts $channel "view\tcorner\tmode\tgroup\tport\tcheck\tslack_ps\tcrpr_ps"
  foreach {group direction patterns} $::port_groups {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      set rows {}
      foreach port [get_ports $patterns] {
        set slack [get_property $port slack_$delay]
        if {![string is double -strict $slack] || [string toupper $slack] in {INF -INF NAN} || abs($slack) >= 1e29} {
          set slack INF
        }
        lappend rows [list [get_full_name $port] $slack]
        if {$slack ne "INF" && ($worst eq "" || $slack < [lindex $worst 1])} {
          set worst [list $port $slack]
        }
      }
      set crpr 0.0
      if {$worst ne ""} {
        sta::with_output_to_variable text {
          report_checks $side [lindex $worst 0] -path_delay $delay -format full -digits 3
        }
        regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
      }
      foreach row $rows {
        lassign $row name slack
        set value INF
        if {$slack ne "INF"} {
          set value [format %.2f $slack]
        }
        set credit [expr {$worst ne "" && $name eq [get_full_name [lindex $worst 0]] ? [format %.2f $crpr] : "-"}]
        puts $channel [join [list $view $corner $mode $group $name $check $value $credit] "\t"]
      }
    }
  }
  close $channel
}
