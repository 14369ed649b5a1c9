# The model's bench cases written again and held to the committed ones
# (scripts/check_cases.py): every case of tests/cases and tests/cases_2l, and
# revision B's longer records in tests/cases_revb and tests/cases_revb_2l, is
# generated into build/model_cases/ and compared byte for byte, and the
# model's own check of each case, counted from its modelled lock, must pass.
# The committed folders are only read.

MODEL_CASES_OUT := build/model_cases
MODEL_CASES_ALTERED := $(MODEL_CASES_OUT)/altered

.PHONY: check-cases check-cases-altered check-cases-altered-rev-b

check-cases:
	@mkdir -p $(MODEL_CASES_OUT)
	env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 taskset -c $(CPUS) \
	    python3 scripts/check_cases.py --jobs $(THREADS) --output $(MODEL_CASES_OUT) \
	    > $(MODEL_CASES_OUT)/check.txt; status=$$?; cat $(MODEL_CASES_OUT)/check.txt; exit $$status

# The check must fail on a copy of the one-lane echo case with one value
# altered: channel A's centre FFE tap (line 10 of taps.hex) one LSB higher in I
check-cases-altered:
	rm -rf $(MODEL_CASES_ALTERED)
	mkdir -p $(MODEL_CASES_ALTERED)/cases
	cp -r tests/cases/carrier_echo $(MODEL_CASES_ALTERED)/cases/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	    lines[9] = "%08x" % ((int(lines[9], 16) + 0x10000) & 0xffffffff); \
	    open(path, "w").write("\n".join(lines))' $(MODEL_CASES_ALTERED)/cases/carrier_echo/taps.hex
	! cmp -s tests/cases/carrier_echo/taps.hex $(MODEL_CASES_ALTERED)/cases/carrier_echo/taps.hex
	! env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 taskset -c $(CPUS) \
	    python3 scripts/check_cases.py --jobs $(THREADS) --lists cases --only carrier_echo \
	    --committed cases=$(MODEL_CASES_ALTERED)/cases --output $(MODEL_CASES_ALTERED)/out \
	    > $(MODEL_CASES_ALTERED)/check.txt
	cat $(MODEL_CASES_ALTERED)/check.txt
	grep -q '^FAIL cases/carrier_echo/taps.hex: line 10 differs' $(MODEL_CASES_ALTERED)/check.txt
	grep -q '^CHECK-CASES FAIL: 5 of 6 files of 1 case equal' $(MODEL_CASES_ALTERED)/check.txt

# And on a copy of the one-lane chip's revision-B qam64 record with one code
# altered in the part that continues the released record: channel A's ADC code
# of sample 39,999 (line 40,000 of adc_a.hex) one higher
MODEL_CASES_ALTERED_REV_B := $(MODEL_CASES_OUT)/altered_rev_b

check-cases-altered-rev-b:
	rm -rf $(MODEL_CASES_ALTERED_REV_B)
	mkdir -p $(MODEL_CASES_ALTERED_REV_B)/cases
	cp -r tests/cases_revb/qam64 $(MODEL_CASES_ALTERED_REV_B)/cases/
	python3 -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	    lines[39999] = "%03x" % ((int(lines[39999], 16) + 1) & 0xfff); \
	    open(path, "w").write("\n".join(lines))' $(MODEL_CASES_ALTERED_REV_B)/cases/qam64/adc_a.hex
	! cmp -s tests/cases_revb/qam64/adc_a.hex $(MODEL_CASES_ALTERED_REV_B)/cases/qam64/adc_a.hex
	! env OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 taskset -c $(CPUS) \
	    python3 scripts/check_cases.py --jobs $(THREADS) --lists cases_revb --only qam64 \
	    --committed cases_revb=$(MODEL_CASES_ALTERED_REV_B)/cases --output $(MODEL_CASES_ALTERED_REV_B)/out \
	    > $(MODEL_CASES_ALTERED_REV_B)/check.txt
	cat $(MODEL_CASES_ALTERED_REV_B)/check.txt
	grep -q '^FAIL cases_revb/qam64/adc_a.hex: line 40000 differs' $(MODEL_CASES_ALTERED_REV_B)/check.txt
	grep -q '^CHECK-CASES FAIL: 5 of 6 files of 1 case equal' $(MODEL_CASES_ALTERED_REV_B)/check.txt
