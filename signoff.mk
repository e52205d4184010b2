# Sign-off of every level

SIGNOFF_CORES ?= 8
# Extra arguments of the sign-off command, such as --record for a run whose
# figures become the record in runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-prx_part signoff-prx_top signoff-own

# Rebuild every level to GDS, run the sign-off command on each, then the own
# checks, which read sign-off's power figures. The top's LVS takes the
# partition as clean only once the partition's own sign-off has passed, so
# the levels are signed off one after the other, even under -j (run
# release-4 started both at once, and the top's LVS failed on prx_part).
# Each step runs even if one before it failed, and the target fails if any
# did.
signoff:
	$(MAKE) --no-print-directory gds-prx_part abstract-prx_part gds-prx_top
	status=0; \
	$(MAKE) --no-print-directory signoff-prx_part || status=1; \
	$(MAKE) --no-print-directory signoff-prx_top || status=1; \
	$(MAKE) --no-print-directory -k signoff-own || status=1; \
	exit $$status

signoff-prx_part: $(BUILD_ROOT)/prx_part/11_final.gds
	signoff run signoff/prx_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_ROOT)/signoff/prx_part

signoff-prx_top: $(BUILD_ROOT)/prx_top/11_final.gds $(PART_VIEW_FILES)
	signoff run signoff/prx_top.toml -D build=$(BUILD_ROOT) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(BUILD_ROOT)/signoff/prx_top

# own scripts for what the sign-off command does not measure, each seen to fail on its fault
signoff-own:
	$(MAKE) --no-print-directory -k own-sim test-own-sim own-layout test-own-layout proofs test-proofs \
	  own-antenna test-own-antenna
