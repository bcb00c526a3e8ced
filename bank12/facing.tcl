# Trial arrangement: the second bank row turned to face the third across one channel.
source bank12/settings.tcl
set facing_rows 1
