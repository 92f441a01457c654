# SIMULATION OF THE PROJECT'S OWN CHECKS
# A run passes only when the simulator (poppy) ends with status 0 inside the
# time limit and its log holds the verdict's PASS line and no FAIL line.  The
# lines that start with the verdict are printed; a run with no verdict prints
# the end of its log.  The whole run is one shell command, so that a target
# that expects a failure can invert it.
# $(call simulate_check,TOP,FILES,PLUSARGS,LOG,VERDICT)

CHECK_THREADS ?= 4
CHECK_TIME_LIMIT ?= 300

define simulate_check
( timeout $(CHECK_TIME_LIMIT) poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
      --top $(1) $(2) $(3) > $(4) 2>&1; \
  status=$$?; \
  grep '^$(5) ' $(4); \
  if [ $$status -eq 0 ] && grep -q '^$(5) PASS' $(4) && ! grep -q '^$(5) FAIL' $(4); then exit 0; fi; \
  if [ $$status -eq 124 ]; then \
      echo "$(5) FAIL $(1): no verdict within $(CHECK_TIME_LIMIT) s"; \
  elif ! grep -q '^$(5) FAIL' $(4); then \
      tail -20 $(4); echo "$(5) FAIL $(1): the simulator ended with status $$status and no verdict"; \
  fi; \
  exit 1 )
endef
