# scan flops in place of the functional ones, after the floorplan
namespace eval scan_swap {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  # the reset synchronizers are the only flops off the chains
  variable unscanned {*reset_release_*}

  variable enable_net [[$block findBTerm scan_en] getNet]
  variable swapped 0
  variable muxed 0
  variable kept 0

  # Flops with an asynchronous set or reset have no scan twin. A mux cell in front of D takes SI while scan_en is
  # high: Y = D & !scan_en | SI & scan_en.
  variable mux_master [$db findMaster AO22x1_ASAP7_75t_L]
  variable enable_inverted NULL

  proc inverted_enable {} {
    variable block
    variable db
    variable enable_net
    variable enable_inverted
    if {$enable_inverted eq "NULL"} {
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
      set enable_inverted [odb::dbNet_create $block scan_en_n]
      [$inverter findITerm A] connect $enable_net
      [$inverter findITerm Y] connect $enable_inverted
    }
    return $enable_inverted
  }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]

    if {[regexp {^DFF(H|L)Q(N?)x([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge inverted drive flavor]} {
      if {[string match $unscanned $name]} {
        incr kept
        continue
      }
      if {$inverted ne "N"} {
        error "scan: $name is a $master_name, which has no scan twin"
      }

      # SDFH and SDFL store and drive QN as DFFHQN and DFFLQN do
      set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
      if {$scan_master eq "NULL"} {
        error "scan: no SDF${edge}x${drive}_ASAP7_75t_$flavor for $name"
      }
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set status [$inst getPlacementStatus]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      odb::dbInst_destroy $inst

      set scan [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
      }
      [$scan findITerm SE] connect $enable_net
      if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan setOrient $orient
        $scan setLocation {*}$location
        $scan setPlacementStatus $status
      }
      incr swapped
    } elseif {[string match DFFASRHQN* $master_name]} {
      if {[string match $unscanned $name]} {
        incr kept
        continue
      }
      set data_pin [$inst findITerm D]
      set data_net [$data_pin getNet]
      set mux [odb::dbInst_create $block $mux_master scan_mux_$muxed]
      set mux_net [odb::dbNet_create $block scan_mux_${muxed}_y]
      $data_pin disconnect
      $data_pin connect $mux_net
      [$mux findITerm Y] connect $mux_net
      [$mux findITerm A1] connect $data_net
      [$mux findITerm A2] connect [inverted_enable]
      [$mux findITerm B2] connect $enable_net
      incr muxed
    }
  }

  puts "scan: $swapped flops swapped for scan flops, $muxed asynchronous flops behind a scan mux, $kept left off the chains"
}
