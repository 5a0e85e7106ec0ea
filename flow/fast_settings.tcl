# SETTINGS OF THE 1474.56 MHZ GRADE
# Sourced after the base grade's settings, whose values stand unless set again here.

# CONSTRAINTS
set constraints_func constraints/fast/func.sdc
