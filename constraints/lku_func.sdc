# ============================================================
# lku_func.sdc  Functional mode of the top, core_clk
# ============================================================

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
# Functional mode holds the scan enable and the clock gates' test enables low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set scan_controls_held 1
source [file join [file dirname [info script]] lku.sdc]
