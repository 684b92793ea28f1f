# a stage ends with the checks named for it in tools.mk; under --no-guess the others would judge
# a half-built layout. PNR_NOTES gives results of the stage's own, such as a check that must wait.
if {[info exists ::env(PNR_NOTES)]} {
    foreach note $::env(PNR_NOTES) {
        check_run -note $note
    }
}
check_run $::env(PNR_CHECKS)
source [file join [file dirname [info script]] pnr_procs.tcl]
source $::env(PNR_SCRIPT)
