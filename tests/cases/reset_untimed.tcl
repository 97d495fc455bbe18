# Reset trees left untimed

# Turn off recovery and removal checks, as a timer without them would run
set sta_recovery_removal_checks_enabled 0
