# The second bank row faces north, toward the third.
set facing_rows 1
