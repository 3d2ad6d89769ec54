# ==============================================================================
# Makefile    Build, test and sign-off targets of Caddo-ACL
# ==============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 8

LEVELS  := acl_bank acl_top

.PHONY: all test ci model cases cases-check unit sim sim-bank sim-top sim-full sim-slot-reset xcheck \
        function-bank function-top early-bank early-top clean

all: test

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

unit:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# Move-ordering models in Murphi, outside CI
model:
	bash model/murphi/run.sh

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

sim: sim-bank sim-top

sim-bank:
	signoff run signoff/acl_bank.toml --only lock,design,bench

sim-top:
	signoff run signoff/acl_top.toml --only lock,design,bench

xcheck:
	bash scripts/xcheck_reset.sh

# Top bench runs kept out of the sign-off bench, which takes at most twelve
# runs in 40 s together: the full-table run (about 35 s alone) and the core resets
# started at each frame phase around an update slot (about 45 s).
sim-full:
	SIM_TEST=full SIM_SEED=11 SIM_JOBS=$(THREADS) bash scripts/sim_extra.sh

sim-slot-reset:
	SIM_TEST=slot_reset SIM_SEED=21 SIM_JOBS=$(THREADS) bash scripts/sim_extra.sh

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

function-bank:
	signoff run signoff/acl_bank.toml --only lock,design,bench,mutants,coverage --out build/ci/bank_function -j $(THREADS)

function-top:
	signoff run signoff/acl_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top_function -j $(THREADS)

early-bank:
	signoff run signoff/acl_bank.toml --early build/acl_bank/results/3_place.odb --out build/ci/bank_early -j $(THREADS)

early-top:
	signoff run signoff/acl_top.toml --early build/acl_top/results/1_synth.v --out build/ci/top_early -j $(THREADS)

# Full sign-off of both levels from the sources: the bank to GDS, its ECO
# stage and its views, the top to detailed routing and its ECO stage, the
# sign-off command on each level, and the project's own checks. It takes
# about five hours and runs outside CI. Every step runs, and the target
# fails if any step failed. The top's flow starts on the views of the bank's
# flow result (acl_bank-views-flow) and runs in the background on 10
# threads, while the bank's ECO stage, its final views and its sign-off run
# in the foreground on 5; the top's ECO stage then reads the final views.
# The scan shift and target checks run beside the top's sign-off, and the
# flat timing beside the drop checks, which read the top's sign-off run.
# STEP@N pins the step's thread count (scripts/ci_steps.sh); the steps
# without one run on one thread or on SIGNOFF_CORES.
SIGNOFF_CORES ?= 12
SIGNOFF_STEPS := acl_bank-final@15 acl_bank-views-flow acl_top-bumps \
                 bg:acl_top-route-flow-views@10 acl_bank-eco-views@5 signoff-bank@5 \
                 wait:acl_top-route-flow-views acl_top-eco@14 \
                 bg:scan-shift@1 bg:check-targets@2 signoff-top@12 \
                 bg:flat-timing ir-top ir-sum wait:flat-timing \
                 wait:scan-shift wait:check-targets

.PHONY: signoff signoff-bank signoff-top
signoff:
	CI_LOG_DIR=build/signoff/steps VIEW_SOURCE=6_final \
	  CI_MAKE='FLOW_CORES=$(SIGNOFF_CORES) THREADS=$(SIGNOFF_CORES)' \
	  CI_BACKGROUND_MAKE='FLOW_CORES=$(SIGNOFF_CORES) THREADS=$(SIGNOFF_CORES)' \
	  bash scripts/ci_steps.sh $(SIGNOFF_STEPS)

# The top's levels check reads the bank's run from build/signoff/acl_bank.
signoff-bank:
	signoff run signoff/acl_bank.toml -j $(THREADS) --record

signoff-top:
	signoff run signoff/acl_top.toml -j $(THREADS) --record

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := unit cases-check xcheck sim-slot-reset function-bank function-top acl_bank-place \
            acl_bank-check-flow acl_bank-check-floorplan early-bank acl_bank-views \
            acl_top-synth early-top

# The top's mutant check is the longest step, so it runs beside the others
# on 13 of the machine's 15 cores. The other steps run one at a time on the
# remaining two, through FLOW_CORES for the flow and THREADS for signoff.
# Their openroad checks, Icarus and Python runs use one core each.
CI_BACKGROUND_CORES := 13
CI_STEP_CORES       := 2

ci test:
	CI_BACKGROUND=function-top CI_BACKGROUND_MAKE='THREADS=$(CI_BACKGROUND_CORES)' \
	  CI_MAKE='THREADS=$(CI_STEP_CORES) FLOW_CORES=$(CI_STEP_CORES)' \
	  bash scripts/ci_steps.sh $(CI_STEPS)

clean:
	rm -rf build/*

-include flow/flow.mk
-include flow/acl_top.mk
-include flow/scan.mk
-include flow/checks.mk
-include flow/views.mk
