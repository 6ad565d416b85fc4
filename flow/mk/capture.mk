# ----------------------------------------------------------------------------
# capture.mk : scan capture simulation of the final netlists
# ----------------------------------------------------------------------------
# The scripts read the final netlists and the hand-off chains as they stand
# and fail on a missing one, so these targets never start the flow. The
# faults target ties one flop's scan enable high in a copy of the level's
# netlist and must see that flop, and no other, captured wrongly.

.PHONY: capture-sim capture-sim-faults

capture-sim:
	$(TIMED) tests/capture/run.sh $(LEVEL)

capture-sim-faults:
	$(TIMED) tests/capture/fault.sh $(LEVEL)
