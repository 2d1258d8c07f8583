# timing of the hand-off views in a top as the SoC sees them, against sign-off's flat timing
SOC_GRADE ?= 1ghz
SOC_VIEWS ?= $(BUILD)/views
SOC_SIGNOFF ?= build/signoff/$(LAYOUT)$(if $(filter 850,$(SOC_GRADE)),_850)
SOC_LIMITS ?= signoff/turin_mvdr.limits.toml
SOC_NOTES ?= doc/integration.rst
SOC_EXPECTED ?= scripts/soc_expected.toml
SOC_DIR ?= build/soc/$(LAYOUT)_$(SOC_GRADE)
SOC_PROBES := build/soc/probes/$(LAYOUT)_$(SOC_GRADE)
SOC_TIMING = python3 scripts/soc_timing.py

.PHONY: soc-timing soc-timing-probes soc-reference

# one sta session per corner, since several corners in one session mix the delays
soc-timing:
	rm -rf $(SOC_DIR)
	for corner in ss tt ff; do \
	  $(SOC_TIMING) top --views $(SOC_VIEWS) --grade $(SOC_GRADE) --outline $(OUTLINE) --corner $$corner \
	    --limits $(SOC_LIMITS) --notes $(SOC_NOTES) --out $(SOC_DIR)/$$corner || exit 1; \
	  SOC_RUN=$(SOC_DIR)/$$corner sta -no_init -no_splash -threads 1 -exit scripts/soc_timing.tcl \
	    > $(SOC_DIR)/$$corner/sta.log 2>&1 || { tail -n 20 $(SOC_DIR)/$$corner/sta.log; exit 1; }; \
	  if grep -q '^Error' $(SOC_DIR)/$$corner/sta.log; then grep '^Error' $(SOC_DIR)/$$corner/sta.log; exit 1; fi; \
	done
	$(SOC_TIMING) compare --views $(SOC_VIEWS) --grade $(SOC_GRADE) --outline $(OUTLINE) \
	  --signoff $(SOC_SIGNOFF) --expected $(SOC_EXPECTED) --runs $(SOC_DIR)

# The check must fail on a model whose arc is 5 ps late and on one without a pin, and
# for that reason.
soc-timing-probes:
	$(SOC_TIMING) probe --views $(SOC_VIEWS) --kind arc --port m_axis_tvalid --delta 5 --out $(SOC_PROBES)/arc/views
	$(SOC_TIMING) probe --views $(SOC_VIEWS) --kind pin --port s_axil_wvalid --out $(SOC_PROBES)/pin/views
	status=0; \
	for probe in arc:'beams_out SS setup' pin:'the model has no pin s_axil_wvalid'; do \
	  name=$${probe%%:*}; expected=$${probe#*:}; \
	  if $(MAKE) --no-print-directory soc-timing SOC_VIEWS=$(SOC_PROBES)/$$name/views SOC_DIR=$(SOC_PROBES)/$$name/run \
	    > $(SOC_PROBES)/$$name/check.log 2>&1; then \
	    echo "probe $$name: FAIL, the check passed"; status=1; \
	  elif grep -q "$$expected" $(SOC_PROBES)/$$name/check.log; then \
	    echo "probe $$name: failed as it must"; grep -m3 -e "$$expected" -e 'soc timing: FAIL' $(SOC_PROBES)/$$name/check.log; \
	  else \
	    echo "probe $$name: FAIL, the check failed without '$$expected'"; tail -n 5 $(SOC_PROBES)/$$name/check.log; status=1; \
	  fi; \
	done; \
	exit $$status

# Late and early clock arrival at sign-off's reference registers of the port budgets, against
# the mean insertion of the integration notes, read at each corner from sign-off's own
# database, parasitics and constraints: the offsets that scripts/soc_expected.toml lists.
SOC_REFERENCE_DIR ?= build/soc/reference/$(notdir $(SOC_SIGNOFF))

soc-reference:
	rm -rf $(SOC_REFERENCE_DIR)
	python3 scripts/reference_arrival.py --signoff $(SOC_SIGNOFF) --outline $(OUTLINE) --grade $(SOC_GRADE) \
	  --notes $(SOC_NOTES) --out $(SOC_REFERENCE_DIR)
