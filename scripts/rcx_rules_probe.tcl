# Wire capacitance of one routed level under each extraction rules file that the kit holds: the pattern-based
# rules that the layout and the sign-off use, and the min, nom and max rules made for another extractor's
# tables. The environment names the inputs: DB (a final database), RULES (rules files) and OUT (a folder).
foreach name {DB RULES OUT} {
    if {![info exists ::env($name)]} { error "rcx_rules_probe: $name is not set" }
}
read_db $::env(DB)
file mkdir $::env(OUT)
foreach rules $::env(RULES) {
    if {![file exists $rules]} { error "rcx_rules_probe: no rules file $rules" }
    set name [file rootname [file tail $rules]]
    extract_parasitics -ext_model_file $rules
    write_spef $::env(OUT)/$name.spef
}
