PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE = 1

.PHONY: cases accuracy schedule

cases:
	$(PYTHON) gen_cases.py

accuracy:
	$(PYTHON) accuracy.py
	$(PYTHON) abf_schedule.py

schedule:
	$(PYTHON) abf_schedule.py
