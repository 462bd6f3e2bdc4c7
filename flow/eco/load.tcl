# Changed layout into a database for the final stage

set lef_dir $::env(PLATFORM_DIR)/lef
foreach lef $::env(ECO_LEFS) {
    read_lef $lef_dir/$lef
}
read_def $::env(ECO_OUT)/3_eco.def
write_db $::env(ECO_DB)
