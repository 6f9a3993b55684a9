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

# Worst setup and hold slack through every port of the groups, each with the
# clock reconvergence credit of its worst path. A port without a timed path
# is written as INF.
proc write_port_slacks {path corner mode view} {
  set channel [open $path w]
  puts $channel "view\tcorner\tmode\tgroup\tport\tcheck\tslack_ps\tcrpr_ps"
  foreach {group direction patterns} $::port_groups {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      # Each timed port with the clock reconvergence credit of its worst
      # path, which differs from port to port with the register behind it
      foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        set slack [get_property $port slack_$delay]
        if {![string is double -strict $slack] || [string toupper $slack] in {INF -INF NAN} || abs($slack) >= 1e29} {
          puts $channel [join [list $view $corner $mode $group $name $check INF -] "\t"]
          continue
        }
        set crpr 0.0
        sta::with_output_to_variable text {
          report_checks $side $port -path_delay $delay -format full -digits 3
        }
        regexp {(-?[0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
        set value [format %.2f $slack]
        set credit [format %.2f $crpr]
        puts $channel [join [list $view $corner $mode $group $name $check $value $credit] "\t"]
      }
    }
  }
  close $channel
}
