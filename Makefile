# Probe analyzer: RTL, testbench, flow and sign-off of pma_slice, pma_fit and pma_top.

SHELL := /bin/bash
.DEFAULT_GOAL := help

-include flow/flow.mk

.PHONY: help ci docs lane-errors

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make docs      builds the documents into build/doc"
	@echo "make lane-errors  fit engine lane errors over every estimate (about 6 minutes)"

ci:
	scripts/ci.sh

docs:
	mkdir -p build/doc
	python3 -m docutils --halt=warning doc/specification.rst build/doc/specification.html
	python3 -m docutils --halt=warning doc/interface.rst build/doc/interface.html
	python3 -m docutils --halt=warning doc/design_review.rst build/doc/design_review.html
	python3 -m docutils --halt=warning doc/verification.rst build/doc/verification.html

lane-errors: build/lane_errors
	python3 model/lane_errors.py build/lane_errors

build/lane_errors: model/lane_errors.c
	mkdir -p build
	gcc -O2 -Wall -Wextra -fopenmp -o $@ $< -lm

include scripts/scan/scan.mk
include scripts/signoff/checks.mk
