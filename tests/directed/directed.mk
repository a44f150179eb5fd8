# DIRECTED RUNS
# Cases that release 2.1's RTL failed, run on the RTL in DIRECTED_RTL. The
# bench takes the pad, clock and SRAM models of the latest sign-off bench
# build, as the transmit-margin run does.
.PHONY: directed

DIRECTED_RTL    ?= rtl
DIRECTED_MODELS ?=
DIRECTED_OUT    ?= build/directed
DIRECTED_BENCH  := build/signoff/directed-bench

directed:
	@if [ -z "$(DIRECTED_MODELS)" ] && ! ls build/signoff/*/bench/models.sv > /dev/null 2>&1; then \
	  echo "directed: no sign-off bench build, so one is made: signoff run --only bench --out $(DIRECTED_BENCH)"; \
	  mkdir -p build; \
	  signoff run $(SIGNOFF_CONFIG) --only bench --out $(DIRECTED_BENCH) > build/directed-bench.log 2>&1; \
	  if [ ! -f $(DIRECTED_BENCH)/bench/models.sv ]; then \
	    tail -n 5 build/directed-bench.log; echo "FAIL directed: the bench build wrote no models file"; exit 1; fi; \
	fi
	DIRECTED_OUT=$(DIRECTED_OUT) tests/directed/run.sh $(DIRECTED_RTL) $(DIRECTED_MODELS)
