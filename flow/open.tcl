# Libraries for every physical stage

source [file join [file dirname [info script]] settings.tcl]
source $platform_dir/liberty_suppressions.tcl

# LEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
    set tag [string map {VT {}} $flavour]
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $sram_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Liberty at the slow corner
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                        OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                        SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $sram_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

set build_dir $::env(DPE_BUILD)
file mkdir $build_dir/reports
