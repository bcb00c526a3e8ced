../../constraints/shift.sdc