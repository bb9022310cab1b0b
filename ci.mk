# checks run at every landing, and the ones kept out of ci for their run time

SIGNOFF = signoff run signoff/pru.toml

.PHONY: ci bench early model four-state scan-shift scan-shift-tests signoff

bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# constraints and taps of the placed design in every mode and corner
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb

model:
	bash model/run.sh

four-state:
	bash scripts/four_state_sim.sh

# formal proofs on the rtl, each beside damaged copies that must fail
.PHONY: proofs
proofs:
	python3 tests/proofs/mshr_alloc_pop.py
	python3 tests/proofs/ctxq_flag_reset.py
	python3 tests/proofs/pending_reread.py

# Mutant 18's whole-unit proof with its list invariants. It is kept out of ci while some of its
# groups run into their time limit, each of which fails it.
.PHONY: proofs-open
proofs-open:
	python3 tests/proofs/pending_lists.py

# The parts of ci run side by side at fixed core counts, 14 of the 15 at most. Each is a make
# of its own, logged to build/ci/PART.log, and a failed part stops no other.
CI_LOGS = build/ci
CI_PARTS = bench proofs four-state placement place early check-floorplan

ci_bench = bench SIGNOFF='$(SIGNOFF) -j 3'
ci_proofs = proofs
ci_four-state = four-state
ci_placement = $(FLOW_RESULTS)/3_place.odb THREADS=8

# The checks of the placed database start together once it is built. Each make is given -o on
# the database, because three of them would otherwise rehash the stage inputs into the same files.
ci_place = -o $(FLOW_RESULTS)/3_place.odb place THREADS=4
ci_early = -o $(FLOW_RESULTS)/3_place.odb early SIGNOFF='$(SIGNOFF) -j 3'
ci_check-floorplan = -o $(FLOW_RESULTS)/3_place.odb check-floorplan THREADS=1
ci_needs_place = placement
ci_needs_early = placement
ci_needs_check-floorplan = placement
ci-place ci-early ci-check-floorplan: ci-placement

.PHONY: $(addprefix ci-,$(CI_PARTS))
$(addprefix ci-,$(CI_PARTS)): ci-%:
	@start=$$(date +%s); \
	if [ -n "$(ci_needs_$*)" ] && [ "$$(cut -d' ' -f2- $(CI_LOGS)/$(ci_needs_$*).status 2>/dev/null)" != pass ]; then \
	  echo "not run, because $(ci_needs_$*) did not pass" > $(CI_LOGS)/$*.log; \
	  status="not run"; \
	elif $(MAKE) --no-print-directory $(ci_$*) > $(CI_LOGS)/$*.log 2>&1; then \
	  status=pass; \
	else \
	  status=FAIL; \
	fi; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$$seconds $$status" > $(CI_LOGS)/$*.status; \
	echo "ci: $* $$status after $$seconds s"

# A part without a status file counts as failed.
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@date +%s > $(CI_LOGS)/start
	-@$(MAKE) --no-print-directory -j $(words $(CI_PARTS)) $(addprefix ci-,$(CI_PARTS))
	@failed=""; \
	for part in $(CI_PARTS); do \
	  status=$$(cut -d' ' -f2- $(CI_LOGS)/$$part.status 2>/dev/null); \
	  if [ "$$status" != pass ]; then \
	    failed="$$failed $$part"; \
	    echo; \
	    echo "ci: $$part ended ($${status:-no result}), last lines of $(CI_LOGS)/$$part.log"; \
	    tail -n 60 $(CI_LOGS)/$$part.log; \
	  fi; \
	done; \
	echo; \
	printf '%-16s %-10s %8s\n' part status seconds; \
	for part in $(CI_PARTS); do \
	  seconds=-; \
	  status="no result"; \
	  [ -f $(CI_LOGS)/$$part.status ] && read seconds status < $(CI_LOGS)/$$part.status; \
	  printf '%-16s %-10s %8s\n' $$part "$$status" $$seconds; \
	done; \
	overall=pass; \
	[ -n "$$failed" ] && overall=FAIL; \
	printf '%-16s %-10s %8s\n' ci $$overall $$(($$(date +%s) - $$(cat $(CI_LOGS)/start))); \
	if [ -n "$$failed" ]; then \
	  echo "ci failed:$$failed"; \
	  exit 1; \
	fi

# shift through every chain of the final netlist
scan-shift: $(FLOW_RESULTS)/6_final.odb
	bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.v build/scan/$(FLOW_VARIANT)

# the shift check on the final netlist and on five damaged copies of it, about 25 minutes
scan-shift-tests: $(FLOW_RESULTS)/6_final.odb
	bash tests/scan_damage/run.sh $(FLOW_RESULTS)/6_final.v

# Everything from a clean checkout to GDS for both revisions, then both whole sign-offs and the
# project's own checks. The base's layout comes first, with the post-route repair on sign-off's
# own parasitics; the low-credit revision is synthesized from its patched copy and laid out as an
# ECO on the base's final database. Each detailed route runs alone, since one takes 41 GB of the
# 48. The two sign-off runs (about 13 GB each, their timing audits one thread each) then run side
# by side with the project's checks, the views and their flat shift-mode hold check among them.
# Each check runs even when one before it fails, and the
# target fails if any did; SIGNOFF_LOGS keeps each part's output.
SIGNOFF_LOGS = build/signoff-logs
SIGNOFF_ECO = signoff run signoff/pru_eco.toml

.PHONY: signoff signoff-parts signoff-base signoff-eco signoff-checks
signoff:
	$(MAKE) FLOW_VARIANT=base final
	$(MAKE) FLOW_VARIANT=base eco-synth eco-final
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	-$(MAKE) --no-print-directory -j 3 signoff-base signoff-eco signoff-checks
	@status=0; \
	for part in base eco checks; do \
	  result=$$(cat $(SIGNOFF_LOGS)/$$part.status 2>/dev/null); \
	  echo "make signoff: $$part $${result:-no result}"; \
	  [ "$$result" = pass ] || status=1; \
	done; \
	exit $$status

signoff_base = $(SIGNOFF) -D variant=base -j 6
signoff_eco = $(SIGNOFF_ECO) -j 6
signoff_checks = $(MAKE) --no-print-directory -j 1 -k FLOW_VARIANT=base check-floorplan check-final scan-shift \
	shift-hold shift-hold-tests eco-check-final eco-scan-shift eco-shift-hold four-state proofs THREADS=1

signoff-base signoff-eco signoff-checks: signoff-%:
	@if $(signoff_$*) > $(SIGNOFF_LOGS)/$*.log 2>&1; then echo pass; else echo FAIL; fi \
	  > $(SIGNOFF_LOGS)/$*.status
	@tail -n 40 $(SIGNOFF_LOGS)/$*.log
