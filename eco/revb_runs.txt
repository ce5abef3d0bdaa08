# Bench runs added by revision B, one plusargs entry a line
