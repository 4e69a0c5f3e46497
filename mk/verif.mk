# Four-state reset simulation of the top, both revisions (Icarus)

.PHONY: four-state
four-state:
	python3 scripts/four_state_sim.py --revision both --build build/verif/four_state
