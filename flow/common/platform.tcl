# ASAP7 files as they lie in the installed flow, and the cell list

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Logic in all three Vt flavours
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set cell_lefs [lmap tag $vt_tags { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

set memory_masters {fakeram_256x128 fakeram_32x46 fakeregfile_64x64}
set memory_lefs [lmap name $memory_masters { string cat $platform_dir/lef/$name.lef }]
# The memories have one typical view, which serves every corner.
set memory_libs [lmap name $memory_masters { string cat $platform_dir/lib/NLDM/$name.lib }]

# slow: SS 0.63 V 100 C, typical: TT 0.70 V 25 C, fast: FF 0.77 V 0 C, as the
# Liberty files give them (nom_voltage, nom_temperature)
set corner_tags {slow SS typical TT fast FF}

proc cell_libs {corner} {
    global platform_dir vt_names corner_tags
    set process [dict get $corner_tags $corner]
    set files {}
    foreach vt $vt_names {
        set dir $platform_dir/lib/NLDM
        foreach group {AO OA SIMPLE} {
            lappend files $dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_211120.lib.gz
        }
        lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        lappend files $dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    return $files
}

# Cell list
# The approved list is written by its own script into build/celllist. Until it
# exists we bar what the yield team excluded: sizes below x1, four devices in
# series, SLVT sequential cells, and DFFHQx4/DFFLQx4, whose Q output has no
# scan twin.
set dont_use_file build/celllist/dont_use.txt
if {[file exists $dont_use_file]} {
    set channel [open $dont_use_file]
    set dont_use_patterns {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend dont_use_patterns $line
    }
    close $channel
} else {
    set dont_use_patterns {
        *xp*
        AND4* AND5* OR4* OR5* NAND4* NAND5* NOR4* NOR5*
        DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL
        DFFHQx4* DFFLQx4*
    }
}
