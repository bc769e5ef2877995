# Reset crossings that remain, each with its reason
#
# Read by scripts/reset_crossings.py (make reset-crossings). Each entry
# lists paths from registers that one reset clears asynchronously (from)
# into register, clock gate or macro inputs that it does not clear (to).
# Names are registers with their bit indices stripped, or macro and clock
# gate pins. Only * and ? are wildcards. A path that no entry lists fails
# the check, and so does a pattern that matches no path.

