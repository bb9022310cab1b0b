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

# Everything from a clean checkout to GDS, with the post-route repair on sign-off's own
# parasitics, then the whole sign-off and the project's own checks. Each check runs even when
# one before it fails, and the target fails if any did.
signoff:
	$(MAKE) FLOW_VARIANT=base final
	status=0; \
	$(SIGNOFF) -D variant=base || status=1; \
	$(MAKE) -k FLOW_VARIANT=base check-floorplan check-final scan-shift || status=1; \
	$(MAKE) -k four-state proofs || status=1; \
	exit $$status
