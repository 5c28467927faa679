# the FULL model of the slow corner read in place of the session's own
set model [file join $views furling_lwc_full_ss.lib]
