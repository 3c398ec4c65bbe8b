# Agate-BHD hand-off tables, included by the Makefile

DOCS_PYTHON ?= $(or $(PYTHON),python3)
DOCS_WORK   ?= build/docgen

# The final database, by default the ECO result of this checkout's build
FINAL_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/bhd/r11
FINAL_DB      ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS  ?= build/flow/orfs/results/ihp-sg13g2/bhd/base/scan_chains.txt

.PHONY: pin-order

# Every pin of the final database, in order along each edge
pin-order:
	$(DOCS_PYTHON) scripts/pin_order.py --db $(FINAL_DB) --csv doc/pins.csv --work $(DOCS_WORK)/pin_order

# Scan chains of the final database in shift order, traced from scan_in and
# checked against the project's scan-chains check and the stitched order
.PHONY: chain-order

chain-order:
	rm -f $(DOCS_WORK)/checks/scan_chains/scan_chains.txt
	$(MAKE) --no-print-directory scan-chains DB=$(FINAL_DB) CHECKS_WORK=$(DOCS_WORK)/checks
	$(DOCS_PYTHON) scripts/chain_order.py --db $(FINAL_DB) --checked $(DOCS_WORK)/checks/scan_chains/scan_chains.txt \
	  --stitched $(FINAL_CHAINS) --csv doc/scan_chains.csv --work $(DOCS_WORK)/chain_order

# TAP instruction table of the interface specification against the RTL.
# TAP_DOC points the bench at another copy of the document. The header in
# tests/cases must match the one made from doc/interface.rst.
TAP_DOC ?= doc/interface.rst
.PHONY: tap-table

tap-table:
	$(DOCS_PYTHON) scripts/tap_table.py --doc $(TAP_DOC) --out $(DOCS_WORK)/tap_table/tap_table.svh \
	  --bench $(DOCS_WORK)/tap_table
	$(DOCS_PYTHON) scripts/tap_table.py --doc doc/interface.rst --out $(DOCS_WORK)/tap_table/committed/tap_table.svh
	diff -u tests/cases/tap_table.svh $(DOCS_WORK)/tap_table/committed/tap_table.svh || \
	  { echo "tap-table: tests/cases/tap_table.svh differs from the TAP table; rewrite it with" \
	    "scripts/tap_table.py --out tests/cases/tap_table.svh"; exit 1; }

# Layout picture of the README, scaled down from the flow's final routing image
FINAL_REPORTS ?= build/flow/orfs/reports/ihp-sg13g2/bhd/r11
.PHONY: picture
picture:
	convert $(FINAL_REPORTS)/final_routing.webp.png -resize 640x -colors 64 runs/route.png
