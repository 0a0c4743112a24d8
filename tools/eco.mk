# The hold ECO adds no margin to ends that already meet its own
# (-hold_missed_only, an option of the place-and-route tool).
ECO_HOLD_OPTIONS = -hold_missed_only
