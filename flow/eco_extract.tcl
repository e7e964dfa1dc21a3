# ============================================================================
# eco_extract.tcl  Extraction of a routed database in a session of its own
# ============================================================================

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
eco_load $::env(ECO_EXTRACT_DATABASE) 0
eco_extract $::env(ECO_EXTRACT_SPEF)
