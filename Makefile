SHELL := /bin/bash
FIFO_DEPTH ?= 4
THREADS ?= 8

.PHONY: all help
all: help

help:
	@echo "targets: model test-unit synth-partition place-partition synth-top place-top signoff ci"

include $(wildcard mk/*.mk)
