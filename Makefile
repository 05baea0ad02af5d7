# ============================================================================
# Makefile
# Build, test and implementation targets
# ============================================================================

BUILD ?= build
SHELL := /bin/bash
export TMPDIR ?= /tmp

.PHONY: all test
all: test

include $(sort $(wildcard mk/*.mk))
