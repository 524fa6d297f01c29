# ============================================================================
# synth.tcl : hierarchical synthesis with a mapping script per unit
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Module selection from a list of module types. Hierarchical synthesis
# names every instance's module TYPE$uhuru_sync.PATH, so both forms match.
proc type_selection {variable} {
    set patterns {}
    foreach type [env_var_or_empty $variable] {
        lappend patterns $type "$type\$*"
    }
    return $patterns
}

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, every unit kept
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# Booth multipliers
# The first coarse pass has turned each product into a single-term $macc,
# which booth takes as it takes a $mul.
set booth_units [type_selection UHURU_BOOTH_MODULES]
if {[llength $booth_units] > 0} {
    booth {*}$booth_units
}

# Fine synthesis
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
    -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run coarse:fine {*}$synth_args

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
    --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Register names
# Scan swap and sign-off equivalence find flops by these names
renames -wire
opt -purge

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Gate mapping, per unit
# ABC maps each kept module on its own. Units listed in UHURU_AREA_MODULES
# take the area script and every other unit the speed script, both at the
# same delay target.
set area_units [type_selection UHURU_AREA_MODULES]
if {[llength $area_units] > 0} {
    set area_args [lreplace $abc_args 1 1 $::env(SCRIPTS_DIR)/abc_area.script]
    select -set area_units {*}$area_units
    log_cmd abc {*}$area_args @area_units
    log_cmd abc {*}$abc_args @area_units %n
} else {
    log_cmd abc {*}$abc_args
}

splitnets
opt_clean -purge

hilomap -singleton \
    -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
    -locell {*}$::env(TIELO_CELL_AND_PORT)

if {$::env(SYNTH_INSBUF)} {
    insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
