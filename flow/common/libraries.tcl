set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# slow is the sign-off corner (SS, 0.63 V, 100 C), fast the hold corner (FF, 0.77 V, 0 C);
# a session that writes timing views loads one of them alone
if {![info exists corner_process]} {
  set corner_process {slow SS fast FF}
}
set threshold_flavors {LVT SLVT RVT}

proc read_cell_lefs {macro_lefs} {
  global platform_dir threshold_flavors
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $threshold_flavors {
    set tag [string map {VT ""} $flavor]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

proc cell_lef_files {macro_lefs} {
  global platform_dir threshold_flavors
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach flavor $threshold_flavors {
    set tag [string map {VT ""} $flavor]
    lappend files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return [concat $files $macro_lefs]
}

proc read_timing_libraries {macro_views} {
  global liberty_dir corner_process threshold_flavors
  define_corners {*}[dict keys $corner_process]
  dict for {corner process} $corner_process {
    foreach flavor $threshold_flavors {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $liberty_dir/asap7sc7p5t_${group}_${flavor}_${process}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib
    }
    foreach view [dict get $macro_views $corner] {
      read_liberty -corner $corner $view
    }
  }
}

# the fakeram models come with one typical view, which serves both corners
proc sram_views {names} {
  global platform_dir liberty_dir
  set lefs {}
  set libs {}
  foreach name $names {
    lappend lefs $platform_dir/lef/$name.lef
    lappend libs $liberty_dir/$name.lib
  }
  return [list $lefs [dict create slow $libs fast $libs typical $libs]]
}

# repairs take LVT and SLVT cells, as synthesis does; RVT stays for the instantiated clock gates.
# Weak and fractional drives crowd pin access, and DFFHQx4 has no scan twin. The HB delay cells
# are freed again: one of them does the work of two or three hold buffers.
proc set_cell_limits {} {
  set_dont_use {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
  unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_SL}
}
