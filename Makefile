# ============================================================================
# Makefile
# Pinhel-SGW build, test and sign-off entry points
# ============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/pinhel_sgw.toml
THREADS ?= 8

.PHONY: all ci bench mutants coverage model signoff clean-signoff

all: place

# ============================================================================
# Function: bench, mutants, coverage through the sign-off command
# ============================================================================

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only design,bench,mutants --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only design,bench,coverage --out build/signoff/coverage

# ============================================================================
# Protocol model check (outside CI)
# ============================================================================

-include model/murphi/model.mk

# ============================================================================
# Physical flow
# ============================================================================

-include flow/flow.mk

# ============================================================================
# Continuous integration: the test command of the README
# ============================================================================

ci:
	bash scripts/ci_checks.sh
