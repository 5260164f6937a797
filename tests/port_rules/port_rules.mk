# PORT RULE RUNS
# Every run of the port-rule bench on the RTL of one revision, named by its
# design file. A run passes on the bench's verdict. The controls hold rules
# that the RTL before the port rules were mended already keeps.
PORT_RULES_BENCH    := tests/port_rules/port_rules_tb.sv
PORT_RULES_DIR       = $(shell readlink -f $(BUILD))/port_rules
PORT_RULES_DEFECTS  := entries_ahead_first entries_ahead_tag_error \
  settings_stride settings_luma_base settings_chroma_base settings_pic_size settings_pic_width \
  pulse_kept pulse_after_release pulse_late_three \
  register_reset_write register_reset_read register_reset_long \
  entries_at_release
PORT_RULES_CONTROLS := entries_at_head entries_across_reset settings_after_release pulse_before_open pulse_newer pulse_before_first \
  entries_before_release

# Runs of the rules that the RTL of 5a80849 still breaks, with their controls
PORT_RULES_SECOND_DEFECTS  := entries_ahead_released_tag entries_ahead_lost_fourteen settings_size_waiting \
  pulse_tag_error_far
PORT_RULES_SECOND_CONTROLS := entries_released_tag_at_head entries_reset_first_tag settings_size_before_token \
  pulse_tag_error_near
PORT_RULES_RUNS := $(PORT_RULES_DEFECTS) $(PORT_RULES_SECOND_DEFECTS) $(PORT_RULES_CONTROLS) $(PORT_RULES_SECOND_CONTROLS)

# Listed misses, which must fail on the mended RTL. The late pulse of
# pulse_after_release lies six tags behind the last picture opened, which the
# kept-pulse rule takes for an early pulse of a picture 10 ahead.
PORT_RULES_LISTED := pulse_after_release

PORT_RULES_REVISIONS    := base feco lp bist spare meco
PORT_RULES_DESIGN_base  := design.json
PORT_RULES_DESIGN_feco  := eco/design.json
PORT_RULES_DESIGN_lp    := lp/design.json
PORT_RULES_DESIGN_bist  := bist/design.json
PORT_RULES_DESIGN_spare := spare/design.json
PORT_RULES_DESIGN_meco  := meco/design.json

# $(1) the tree, $(2) its design file, $(3) the work folder, $(4) the runs
# that must pass, $(5) the runs that must fail. Every run is made, and the
# command fails after them if any run ended otherwise. A run fails only with
# the bench's own BENCH FAIL as its last line; a run without a verdict (no
# simulator, a build error, a crash) is wrong whatever it had to do.
port_rules_runs = test -f $(1)/$(2) || { echo "port-rules: no design file $(1)/$(2)"; exit 1; }; \
  files=$$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
    $(1)/$(2) $(1)) || exit 1; \
  rm -rf $(3) && mkdir -p $(3) && wrong=0 && \
  for run in $(4) $(5); do \
    log=$(3)/$$run.log; \
    start=$$(date +%s.%N); \
    $(call BENCH_SIM,port_rules_tb,$$files $(PORT_RULES_BENCH),$$log,+test=$$run); status=$$?; \
    seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
    if $(call bench_verdict,$$log,$$status); then result=PASS; reason=; \
    elif grep -v '^- ' $$log | tail -n 1 | grep -q '^BENCH FAIL'; then \
      result=FAIL; reason=": $$(grep -v '^- ' $$log | tail -n 1)"; \
    else result=BROKEN; reason=": no verdict, the log ends $$(tail -n 1 $$log)"; fi; \
    case " $(5) " in *" $$run "*) wanted=FAIL;; *) wanted=PASS;; esac; \
    echo "$$run: $$result in $$seconds s$$reason"; \
    [ $$result = $$wanted ] || { wrong=$$((wrong + 1)); echo "  $$run must end $$wanted on $(2)"; }; \
  done; \
  [ $$wrong -eq 0 ] || { echo "port-rules: $$wrong runs ended otherwise than they must on $(1)/$(2)"; exit 1; }

$(addprefix port-rules-,$(PORT_RULES_REVISIONS)): port-rules-%:
	@$(call port_rules_runs,.,$(PORT_RULES_DESIGN_$*),$(PORT_RULES_DIR)/$*,$(filter-out $(PORT_RULES_LISTED),$(PORT_RULES_RUNS)),$(PORT_RULES_LISTED))

port-rules:
	@failed=; for revision in $(PORT_RULES_REVISIONS); do \
	  echo "port-rules-$$revision"; \
	  $(MAKE) --no-print-directory port-rules-$$revision || failed="$$failed $$revision"; \
	done; \
	[ -z "$$failed" ] || { echo "port-rules: failed on$$failed"; exit 1; }

# The same runs on the RTL before each set of mends. The first set's defect
# runs must fail on 688610e and its controls pass. On 5a80849 the second
# set's defect runs must fail and every control pass.
PORT_RULES_BEFORE        := 688610e5378d1a74df5c3652e8eb26694b9c9821
PORT_RULES_BEFORE_SECOND := 5a808490c1acd52a7f6dc5fe9e116b39a32bf7f6
PORT_RULES_BEFORE_DESIGN ?= design.json
PORT_RULES_BEFORE_TREE    = $(PORT_RULES_DIR)/before_tree
PORT_RULES_SECOND_TREE    = $(PORT_RULES_DIR)/before_second_tree
PORT_RULES_BEFORE_PATHS  := design.json eco/design.json lp/design.json bist/design.json spare/design.json meco/design.json \
  rtl eco/rtl lp/rtl bist/rtl spare/rtl meco/rtl

port-rules-before:
	rm -rf $(PORT_RULES_BEFORE_TREE) $(PORT_RULES_SECOND_TREE)
	mkdir -p $(PORT_RULES_BEFORE_TREE) $(PORT_RULES_SECOND_TREE)
	git archive $(PORT_RULES_BEFORE) $(PORT_RULES_BEFORE_PATHS) | tar -x -C $(PORT_RULES_BEFORE_TREE)
	git archive $(PORT_RULES_BEFORE_SECOND) $(PORT_RULES_BEFORE_PATHS) | tar -x -C $(PORT_RULES_SECOND_TREE)
	@failed=; \
	echo "RTL of $(PORT_RULES_BEFORE)"; \
	( $(call port_rules_runs,$(PORT_RULES_BEFORE_TREE),$(PORT_RULES_BEFORE_DESIGN),$(PORT_RULES_DIR)/before,$(PORT_RULES_CONTROLS),$(PORT_RULES_DEFECTS)) ) \
	  || failed="$$failed $(PORT_RULES_BEFORE)"; \
	echo "RTL of $(PORT_RULES_BEFORE_SECOND)"; \
	( $(call port_rules_runs,$(PORT_RULES_SECOND_TREE),$(PORT_RULES_BEFORE_DESIGN),$(PORT_RULES_DIR)/before_second,$(PORT_RULES_CONTROLS) $(PORT_RULES_SECOND_CONTROLS),$(PORT_RULES_SECOND_DEFECTS)) ) \
	  || failed="$$failed $(PORT_RULES_BEFORE_SECOND)"; \
	[ -z "$$failed" ] || { echo "port-rules-before: wrong on the RTL of$$failed"; exit 1; }

.PHONY: port-rules port-rules-before $(addprefix port-rules-,$(PORT_RULES_REVISIONS))
