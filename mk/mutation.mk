# Planted faults that the checks must catch

PYTHON ?= python3

.PHONY: mutation mutation-table constraints-check

# CI runs the rows marked for it, four at once
mutation: constraints-check
	$(PYTHON) mutation/run.py --ci

# Every open row of the table, outside CI
mutation-table:
	$(PYTHON) mutation/run.py --jobs 2

constraints-check:
	$(PYTHON) flow/check_constraints.py
	$(PYTHON) flow/check_constraints.py --self-test
