# Technology and cell views, slow corner for setup and fast corner for hold

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $platform/lef/$macro.lef
}
foreach view $block_lefs {
  read_lef $view
}

# A session that writes a timing view loads one corner alone
set corners {ss ff}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  set code [string toupper $corner]
  foreach flavor {LVT RVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${flavor}_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${flavor}_${code}_nldm_220123.lib
  }

  # The SRAMs have one typical view, which stands in at both corners with its derate in the SDC.
  # The timer takes a library once by name, so each corner reads a copy under its own name.
  foreach macro $sram_masters {
    file mkdir $build/kit
    set source [open $lib_dir/$macro.lib]
    set text [read $source]
    close $source
    set copy [open $build/kit/${macro}_$corner.lib w]
    puts -nonewline $copy [regsub "library\\($macro\\)" $text "library(${macro}_$corner)"]
    close $copy
    read_liberty -corner $corner $build/kit/${macro}_$corner.lib
  }
  foreach {view_corner view} $block_libs {
    if {$view_corner eq $corner} {
      read_liberty -corner $corner $view
    }
  }
}

# Cells that repair and the clock tree may not use
# Small drives crowd the pins, but the HB delay cells stay free for hold at the SRAM inputs.
# Flops stay LVT with an SDFH twin, and clock gates are only those of the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL}
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set site_width 0.054
set row_height 0.270
