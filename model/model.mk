# Protocol models

MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_CHECK := sh $(MODEL_SOURCE)/check.sh

MODEL_MESSAGES := $(MODEL_SOURCE)/messages.m
MODEL_PIPELINE := $(MODEL_SOURCE)/dcache_pipeline.m

# each failing variant: switch turned off, then the error it must report
MODEL_MESSAGE_VARIANTS := \
  SNOOP_WAITS_FOR_REFILL@SDRAM.holds.the.latest.data.when.idle \
  FREE_AFTER_LAST_USER@read.fills.a.buffer.line.that.was.given.away \
  STALL_UNTIL_RELEASE@load.returned.stale.data \
  REG_WRITE_WAITS@load.overtook.a.posted.write \
  DONE_WAITS@load.overtook.a.posted.write \
  COPYBACK_LINE_FIRST@refill.data.would.overwrite.a.dirty.victim \
  MISS_WAITS_FOR_COPYBACK@load.returned.stale.data \
  SAME_LINE_ORDER@load.returned.stale.data

MODEL_PIPELINE_VARIANTS := \
  SNOOP_CHECKS_M2@SDRAM.holds.the.latest.data.when.idle \
  M2_USES_VALID_FLOPS@store.hit.on.a.line.that.is.no.longer.in.the.cache \
  M1_READS_WHEN_ADVANCING@cached.line.holds.the.latest.data \
  STALL_UNTIL_RELEASE@refill.returned.stale.data \
  COPYBACK_LINE_FIRST@refill.word.overwrites.a.dirty.victim \
  VICTIM_COPY_FIRST@refill.word.overwrites.a.dirty.victim \
  VICTIM_NOT_SNOOPED@snoop.copies.a.line.that.has.left.the.cache

.PHONY: model model-messages model-pipeline

# no recipe here, so that an including Makefile can add its own
model: model-messages model-pipeline

model-messages:
	@$(MODEL_CHECK) $(MODEL_MESSAGES) $(MODEL_BUILD)
	@for variant in $(MODEL_MESSAGE_VARIANTS); do \
	  $(MODEL_CHECK) $(MODEL_MESSAGES) $(MODEL_BUILD) $${variant%%@*} "$$(echo $${variant#*@} | tr . ' ')" || exit 1; \
	done

model-pipeline:
	@$(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD)
	@for variant in $(MODEL_PIPELINE_VARIANTS); do \
	  $(MODEL_CHECK) $(MODEL_PIPELINE) $(MODEL_BUILD) $${variant%%@*} "$$(echo $${variant#*@} | tr . ' ')" || exit 1; \
	done
