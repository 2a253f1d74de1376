# ==============================================================================
# platform.tcl    ASAP7 views and library lists for every stage
# ==============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(FLOW_BUILD)

# Liberty files are read from unzipped run-time copies under the build folder.
set lib_dir      $build_dir/lib

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

set tech_lef    $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeram_256x128 fakeram7_128x64 fakeregfile_64x64}
set macro_lefs  [lmap name $macro_names { file join $platform_dir lef $name.lef }]

# Macros have one typical view, used at every corner with a 10% derate.
set macro_libs  [lmap name $macro_names { file join $platform_dir lib NLDM $name.lib }]

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

set vt_suffix   {RVT R LVT L SLVT SL}

proc cell_libs {corner vts {groups {AO INVBUF OA SIMPLE SEQ}}} {
    global lib_dir
    set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
    set files {}
    foreach vt $vts {
        foreach group $groups {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_[dict get $stamps $group].lib
        }
    }
    return $files
}

# Weak cells crowd the pins, and only DFFHQNx1 has a scan twin (SDFHx1).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
                    DFFL* DFFASR* DHL* DLL*}

set scan_flop   SDFHx1_ASAP7_75t_R
set plain_flop  DFFHQNx1_ASAP7_75t_R
