# ------------------------------------------------------------------
# modes.tcl    constraints of one mode, resolved on the layout
# ------------------------------------------------------------------

set mode    $env(HANDOFF_MODE)
set corners $env(CORNERS)
source handoff/load.tcl

foreach corner $corners {
  read_spef -corner $corner $out/${design}_$corner.spef
}

# Port budgets are written against the register clock pin whose arrival
# lies nearest the mean at every corner, as the flow times them
read_mode $mode
write_sdc -digits 4 $out/${design}_$mode.sdc

# ==================================================================
# Port slack by interface
# ==================================================================

set interfaces {
  rx_in   in  {rx_tvalid rx_tdata* rx_tkeep* rx_tlast rx_tuser*}
  rx_out  out {rx_tready}
  wr_in   in  {wr0_ready wr1_ready}
  wr_out  out {wr0_valid wr0_addr* wr0_data* wr0_strb* wr1_valid wr1_addr* wr1_data* wr1_strb*}
  rfl_in  in  {rfl_valid rfl_data* cpl_ready}
  rfl_out out {rfl_ready cpl_valid cpl_data*}
  csr_in  in  {csr_awvalid csr_awaddr* csr_wvalid csr_wdata* csr_wstrb* csr_bready csr_arvalid csr_araddr*
               csr_rready}
  csr_out out {csr_awready csr_wready csr_bvalid csr_bresp* csr_arready csr_rvalid csr_rdata* csr_rresp*}
  scan_in  in  {scan_en scan_in*}
}

# scan_out is held low behind its gate outside shift
if {$mode ne "func"} {
  lappend interfaces scan_out out {scan_out*}
}

set report [open $out/reports/ports_$mode.txt w]
puts $report [format "%-9s %-7s %12s %12s" ports corner "setup (ps)" "hold (ps)"]
foreach {name side ports} $interfaces {
  set pins [get_ports $ports]
  foreach corner $corners {
    set slacks {}
    foreach check {max min} {
      if {$side eq "in"} {
        set paths [find_timing_paths -from $pins -path_delay $check -corner $corner]
      } else {
        set paths [find_timing_paths -to $pins -path_delay $check -corner $corner]
      }
      if {[llength $paths] == 0} {
        error "modes.tcl: no $check path on the $name ports at $corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    puts $report [format "%-9s %-7s %12.1f %12.1f" $name $corner {*}$slacks]
  }
}
close $report
