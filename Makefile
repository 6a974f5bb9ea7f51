# Cerknica-DSC build. Results go to build/, a link to a cache folder.
SHELL := /bin/bash
BUILD ?= build
export BUILD

.PHONY: all check signoff
all: check

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
