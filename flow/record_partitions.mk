# The partitions of the releases of record, rebuilt from their own commits:
# release 3.0's (1909d42) for the base and release 4.0's (6e09010) for the
# derivative. From release 4.1 on, each top's placement and clock tree read
# these partitions' views, so that the partitions' own changes from the
# routing stage on (antenna repair, routing-stage layer adjustments) leave
# the tops' placement and trees as they were; the tops' routing, ECO stage,
# finishing and sign-off read the partitions of this release. Each rebuild
# must give its release's recorded checksums.
RECORD_DIR = build/record
RECORD_BASE_COMMIT = 1909d42
RECORD_W48_COMMIT = 6e09010
RECORD_BASE_TREE = $(RECORD_DIR)/3_0
RECORD_W48_TREE = $(RECORD_DIR)/4_0
RECORD_QUAD_FILES = pae_quad.lef pae_quad_slow.lib pae_quad_fast.lib pae_quad_typ.lib pae_quad_clock_slow.txt
RECORD_BASE_QUAD = $(abspath $(RECORD_BASE_TREE))/build/pae_quad
RECORD_W48_QUAD = $(abspath $(RECORD_W48_TREE))/build/w48/pae_quad
RECORD_BASE_VIEWS = $(addprefix $(RECORD_BASE_QUAD)/,$(RECORD_QUAD_FILES))
RECORD_W48_VIEWS = $(addprefix $(RECORD_W48_QUAD)/,$(RECORD_QUAD_FILES))

# The rebuild runs in a make of its own, with none of this make's settings or
# exported variables, so that each level keeps its own thread count.
record_make = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u QUAD_DIR -u MEMORY_MASTER -u LIBRARY_RECORD_DIR \
	-u THREADS -u SMP_PERIOD make --no-print-directory -C $(1) CPUS=$(CPUS) $(2)

# $(1) tree, $(2) commit
define record_tree
	git worktree prune
	rm -rf $(1)
	git worktree add --detach --force $(1) $(2) > /dev/null
	touch $(1)/.checkout
endef

$(RECORD_BASE_TREE)/.checkout:
	$(call record_tree,$(RECORD_BASE_TREE),$(RECORD_BASE_COMMIT))

$(RECORD_W48_TREE)/.checkout:
	$(call record_tree,$(RECORD_W48_TREE),$(RECORD_W48_COMMIT))

$(RECORD_BASE_VIEWS) &: $(RECORD_BASE_TREE)/.checkout
	$(call record_make,$(RECORD_BASE_TREE),pae_quad-views build/pae_quad/pae_quad_clock_slow.txt pae_quad-identity) \
	  > $(RECORD_DIR)/3_0.log 2>&1 || (tail -30 $(RECORD_DIR)/3_0.log; false)
	grep -E '^(same|PASS|FAIL)' $(RECORD_DIR)/3_0.log

$(RECORD_W48_VIEWS) &: $(RECORD_W48_TREE)/.checkout
	$(call record_make,$(RECORD_W48_TREE),w48-pae_quad-views build/w48/pae_quad/pae_quad_clock_slow.txt w48-pae_quad-identity) \
	  > $(RECORD_DIR)/4_0.log 2>&1 || (tail -30 $(RECORD_DIR)/4_0.log; false)
	grep -E '^(same|PASS|FAIL)' $(RECORD_DIR)/4_0.log

.PHONY: record-partitions
record-partitions: $(RECORD_BASE_VIEWS) $(RECORD_W48_VIEWS)
