# ------------------------------------------------------------------
# Makefile
# Builds, tests and signs off Biak-IDW
# ------------------------------------------------------------------

SHELL       := /bin/bash
BUILD       ?= build
THREADS     ?= 8

export TMPDIR := /tmp

.PHONY: all help
all: help

help:
	@echo "targets: sim model synth floorplan place cts route finish views signoff ci"

# Tool commands and options
include tools/tools.mk

# Areas of the build
-include mk/*.mk
