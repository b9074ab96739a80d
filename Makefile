# ----------------------------------------------------------------------
# Makefile   Build, test and sign-off entry points of pennar-jma
# ----------------------------------------------------------------------

DESIGN  := pennar_jma
BUILD   := build
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "make model | bench | flow | signoff | ci  (see README.md)"

include tools/tools.mk
include flow/flow.mk
