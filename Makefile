SHELL := /bin/bash
.DEFAULT_GOAL := all

# The functional SDC takes its period from SMP_PERIOD where it is set. The
# layout is built at the grade's period only, so a value left in the shell
# never reaches synthesis or the flow; the 8.68 ns runs set it on their own
# command lines.
unexport SMP_PERIOD

include flow/content.mk
include flow/record_partitions.mk
include flow/libraries.mk
include flow/spares.mk
include tools/tools.mk
include tools/chirripo_pae.mk
include tools/checks.mk
include flow/eco.mk
include flow/pae_quad/pae_quad.mk
include flow/w48/pae_quad/pae_quad.mk
include flow/chirripo_pae/chirripo_pae.mk
include flow/metal_patch.mk
include flow/checks.mk
include flow/unit.mk
include flow/w48_tests.mk
include flow/w48_partition_lockstep.mk
include flow/handoff.mk
include flow/doc.mk
include flow/images.mk
include flow/w48/chirripo_pae/chirripo_pae.mk
include flow/w48_images.mk
include flow/w48_checks.mk
include flow/layout_gates.mk

.PHONY: all model cases bench ci signoff clean

all: pae_quad-place chirripo_pae-place

# reference model and its vectors
model:
	python3 model/test_pae_model.py

cases:
	python3 model/gen_cases.py

# top-level testbench
bench:
	$(run_bench)

ci:
	bash scripts/ci.sh

signoff:
	bash scripts/signoff_all.sh

# design files at the specification's 115.2 MHz for the second sign-off
.PHONY: grade-115-designs
grade-115-designs: build/grade_115/pae_quad.json build/grade_115/chirripo_pae.json

build/grade_115/pae_quad.json: $(call content,designs/pae_quad.json scripts/design_period.py)
	mkdir -p $(dir $@)
	python3 scripts/design_period.py designs/pae_quad.json 8.68 $@

build/grade_115/chirripo_pae.json: $(call content,design.json scripts/design_period.py)
	mkdir -p $(dir $@)
	python3 scripts/design_period.py design.json 8.68 $@

.PHONY: w48-grade-115-designs
w48-grade-115-designs: build/grade_115/pae_quad_w48.json build/grade_115/chirripo_pae_w48.json

build/grade_115/pae_quad_w48.json: $(call content,designs/pae_quad_w48.json scripts/design_period.py)
	mkdir -p $(dir $@)
	python3 scripts/design_period.py designs/pae_quad_w48.json 8.68 $@

build/grade_115/chirripo_pae_w48.json: $(call content,designs/chirripo_pae_w48.json scripts/design_period.py)
	mkdir -p $(dir $@)
	python3 scripts/design_period.py designs/chirripo_pae_w48.json 8.68 $@

clean:
	rm -rf build/*
