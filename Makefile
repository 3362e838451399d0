# ============================================================================
# Makefile
# Build, test and hand-off targets of the RLM engine
# ============================================================================

BUILD ?= build

.PHONY: all
all: synth

# Tool-specific rules
include tools/tools.mk

# Layout rules
include flow/flow.mk
