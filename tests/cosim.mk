# cosimulation of the tile against the tile of release 1.5
COSIM_BUILD = $(BUILD)/cosim
COSIM_RELEASE = 6c1a949
COSIM_RELEASED = $(ROOT)/tests/cases/released_tile
COSIM_RELEASED_RTL = $(COSIM_RELEASED)/boiro_pkg_released.sv \
  $(filter-out %/boiro_pkg_released.sv,$(sort $(wildcard $(COSIM_RELEASED)/*.sv)))
COSIM_BENCH = $(ROOT)/tests/cosim/cosim_tile_tb.sv
COSIM_SEED ?= 1
COSIM_CYCLES ?= 200000
COSIM_TIMEOUT = 900
COSIM_CASES = delay_line_short read_pointer_old_delay

.PHONY: released-tile cosim-tile cosim-tile-cases

# the released copy is committed, so the check needs no history
released-tile:
	python3 $(ROOT)/tests/cosim/released_tile.py --commit $(COSIM_RELEASE) $(COSIM_RELEASED)

# $(call cosim_run,folder,tile rtl)
cosim_run = mkdir -p $(1) && \
  for file in $(OWN_CELLS) $(2) $(COSIM_RELEASED_RTL) $(COSIM_BENCH); do echo $$file; done > $(1)/files.f && \
  ( cd $(1) && timeout $(COSIM_TIMEOUT) \
    $(call own_cosimulate,cosim_tile_tb,files.f,$(COSIM_SEED),+cycles=$(COSIM_CYCLES)) > simulate.log 2>&1 )

cosim-tile:
	@$(MAKE) -s --no-print-directory $(OWN_CELLS)
	@start=$$(date +%s); \
	$(call cosim_run,$(COSIM_BUILD)/tile,$(TILE_RTL)); status=$$?; \
	grep -E "^(cosimulation|compared|COSIM|[0-9]+ |  (edge|active))" $(COSIM_BUILD)/tile/simulate.log; \
	echo "run time $$(( $$(date +%s) - start )) s"; \
	[ $$status = 0 ] && grep -q "^COSIM PASS" $(COSIM_BUILD)/tile/simulate.log || \
	  { echo "FAIL: cosim-tile, exit $$status, see $(COSIM_BUILD)/tile/simulate.log"; exit 1; }

# Each case patches a copy of rtl/ and passes only if the bench stops on a
# mismatch at a port; a patch that no longer applies, a compile error or a
# time-out fails the case.
cosim-tile-cases:
	@$(MAKE) -s --no-print-directory $(OWN_CELLS)
	@status=0; for case in $(COSIM_CASES); do \
	  folder=$(COSIM_BUILD)/$$case; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(ROOT)/rtl $$folder/ && \
	  patch -s -p1 -d $$folder < $(ROOT)/tests/cases/cosim/$$case.patch || \
	    { echo "FAIL: $$case, the patch does not apply"; status=1; continue; }; \
	  $(call cosim_run,$$folder,$(subst $(ROOT)/rtl/,$$folder/rtl/,$(TILE_RTL))); run=$$?; \
	  line=$$(grep -m1 -E "^COSIM FAIL: .* differs after clock edge" $$folder/simulate.log); \
	  if [ $$run = 1 ] && [ -n "$$line" ]; then echo "pass: $$case fails by mismatch: $$line"; \
	  else echo "FAIL: $$case, exit $$run, no mismatch reported, see $$folder/simulate.log"; status=1; fi; \
	done; exit $$status
