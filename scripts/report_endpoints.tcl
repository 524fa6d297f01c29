# ============================================================================
# report_endpoints.tcl : setup slack of every endpoint at placement
# ============================================================================
# Usage: flow/run.sh report_endpoints   (or openroad in the ORFS environment)
#   UHURU_ODB: placed database; UHURU_ENDS: output file
#   SIGNOFF_MODE=func selects the functional mode of flow/uhuru_sync.sdc.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(UHURU_ODB)
read_sdc $::env(UHURU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
    -format end > $::env(UHURU_ENDS)
report_tns
report_wns
