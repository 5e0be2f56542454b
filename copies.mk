# COPIED UNITS
# A revision that changes a base unit keeps a copy of it under the same name in its own folder (rtl/lp/, rtl/fast/).
# Beside each copy stands its record: the diff from the base unit to the copy, and in the folder's base.sha256 the
# base unit's SHA-256 at the time the copy was taken. copy-check fails when a base unit has changed since then, with
# the lines that changed, and when a copy no longer matches its record. The records need no version history, so the
# check also runs in a clone without it.
# copy-record COPY=rtl/lp/mdu_quadtree.sv records a copy against the current base unit, once it is taken or re-based.
.PHONY: copy-check copy-record

COPY_CHECK := scripts/copy_check.py
COPY ?=

copy-check:
	@python3 $(COPY_CHECK) check || { status=$$?; [ $$status -eq 1 ] || echo "COPY CHECK FAIL"; exit 1; }

copy-record:
	@test -n "$(COPY)" || { echo "copy-record: name the copy, as in make copy-record COPY=rtl/lp/mdu_quadtree.sv"; exit 1; }
	@python3 $(COPY_CHECK) record $(COPY)
