# Agate-BHD hand-off tables, included by the Makefile

DOCS_PYTHON ?= $(or $(PYTHON),python3)
DOCS_WORK   ?= build/docgen

# The final database, by default the ECO result of this checkout's build
FINAL_RESULTS ?= build/flow/orfs/results/ihp-sg13g2/bhd/r12
FINAL_DB      ?= $(FINAL_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(FINAL_RESULTS)/6_final.v
FINAL_CHAINS  ?= $(FINAL_RESULTS)/scan_chains.txt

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
# TAP_HEADER must match the one made from doc/interface.rst. The document
# describes release 1.2, so CI runs this on the patched copy (TAP_DESIGN and
# TAP_HEADER of the copy); the checkout's header is that of 1.0 and 1.1.
TAP_DOC    ?= doc/interface.rst
TAP_DESIGN ?= design.json
TAP_HEADER ?= tests/cases/tap_table.svh
.PHONY: tap-table

tap-table:
	$(DOCS_PYTHON) scripts/tap_table.py --doc $(TAP_DOC) --out $(DOCS_WORK)/tap_table/tap_table.svh \
	  --bench $(DOCS_WORK)/tap_table --design $(TAP_DESIGN)
	$(DOCS_PYTHON) scripts/tap_table.py --doc doc/interface.rst --out $(DOCS_WORK)/tap_table/committed/tap_table.svh
	diff -u $(TAP_HEADER) $(DOCS_WORK)/tap_table/committed/tap_table.svh || \
	  { echo "tap-table: $(TAP_HEADER) differs from the TAP table; rewrite it with" \
	    "scripts/tap_table.py --out $(TAP_HEADER)"; exit 1; }

# Layout picture of the README, scaled down from the flow's final routing image
FINAL_REPORTS ?= build/flow/orfs/reports/ihp-sg13g2/bhd/r12
.PHONY: picture
picture:
	convert $(FINAL_REPORTS)/final_routing.webp.png -resize 640x -colors 64 runs/route.png
