# One of the base flow's own checks, run at the ECO revision's period,
# which the SDC takes from ::CLOCK_PERIOD_PS
set ::CLOCK_PERIOD_PS $::env(ECO_PERIOD_PS)
source $::env(ECO_CHECK_SCRIPT)
