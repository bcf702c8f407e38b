# pin tables of the integration notes, from the block's abstract
DOC_LEF ?= build/handoff/chirripo_pae/chirripo_pae.lef
DOC_PINS = doc/integration_pins.rst
DOC_DIR ?= build/doc

.PHONY: doc-pins doc-pins-check doc-pins-bad

doc-pins: $(DOC_LEF)
	python3 scripts/integration_tables.py --lef $(DOC_LEF) --out $(DOC_PINS)

doc-pins-check: $(DOC_LEF)
	python3 scripts/integration_tables.py --lef $(DOC_LEF) --out $(DOC_PINS) --check

# The comparison must fail on an abstract whose clock pin has moved along its
# edge, and the generator on one whose clock pin has left the edge.
doc-pins-bad: $(DOC_LEF)
	mkdir -p $(DOC_DIR)
	awk '/^  PIN smp_clk$$/ { pin = 1 } pin && $$1 == "RECT" { sub(/RECT .*/, "RECT  0 100 0.72 100.2 ;"); pin = 0 } { print }' \
	  $(DOC_LEF) > $(DOC_DIR)/moved_clock.lef
	! (set -o pipefail; python3 scripts/integration_tables.py --lef $(DOC_DIR)/moved_clock.lef --out $(DOC_PINS) --check \
	  | tee $(DOC_DIR)/moved_clock.log)
	grep -q '^FAIL integration tables: .* does not match' $(DOC_DIR)/moved_clock.log
	awk '/^  PIN smp_clk$$/ { pin = 1 } pin && $$1 == "RECT" { sub(/RECT .*/, "RECT  100 100 100.72 100.2 ;"); pin = 0 } { print }' \
	  $(DOC_LEF) > $(DOC_DIR)/inner_clock.lef
	! (set -o pipefail; python3 scripts/integration_tables.py --lef $(DOC_DIR)/inner_clock.lef --out $(DOC_DIR)/inner_clock.rst \
	  | tee $(DOC_DIR)/inner_clock.log)
	grep -q '^FAIL integration tables: pin smp_clk .* does not lie on exactly one edge' $(DOC_DIR)/inner_clock.log

# the derivative's pin tables, from its own abstract
W48_DOC_LEF ?= build/w48/handoff/chirripo_pae/chirripo_pae.lef
W48_DOC_PINS = doc/integration_pins_w48.rst

.PHONY: w48-doc-pins w48-doc-pins-check

w48-doc-pins: $(W48_DOC_LEF)
	python3 scripts/integration_tables.py --lef $(W48_DOC_LEF) --out $(W48_DOC_PINS)

w48-doc-pins-check: $(W48_DOC_LEF)
	python3 scripts/integration_tables.py --lef $(W48_DOC_LEF) --out $(W48_DOC_PINS) --check

.PHONY: w48-doc-pins-bad
w48-doc-pins-bad: $(W48_DOC_LEF)
	$(MAKE) --no-print-directory doc-pins-bad DOC_LEF=$(W48_DOC_LEF) DOC_PINS=$(W48_DOC_PINS) DOC_DIR=build/w48/doc
