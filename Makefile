# ----------------------------------------------------------------------------
# Makefile  Build, simulation, layout and sign-off of Laramie-RTM
# ----------------------------------------------------------------------------
SHELL      := /bin/bash
BUILD      ?= build
THREADS    ?= 8
PYTHON     ?= python3

.PHONY: all
all: place

# Tool bindings live in tools/; each area adds its own targets in mk/
include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))
