# -----------------------------------------------------------------------------
# pcs_top.func_1g25.sdc : mission mode of the top level at 1.25 GHz
# -----------------------------------------------------------------------------
# Units are ps and fF. Every budget is the 1.125 GHz mode's.

set speed_grade_period 800.0
source [file join [file dirname [info script]] pcs_top.func.sdc]
