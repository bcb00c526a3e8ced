# Trial arrangement: every bank row with its pins south, each upper row over a channel of its own.
source bank12/settings.tcl
set facing_rows 0
