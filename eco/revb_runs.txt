# =============================================================================
# revb_runs.txt : bench runs added by revision B
# =============================================================================
# One plusargs entry a line. Revision B adds no run, so that its list stays
# within the twelve runs that the sign-off allows. Its two cases run at the
# end of the contention and window runs, and alone as +test=count_sat and
# +test=patch_hold.
