import re
import sys

good, bad = sys.argv[1:3]
text = open(good).read()

# Give the delay stream's inputs 0.1 ns more outside the block
def later(match):
    return f"{match.group(1)}{float(match.group(2)) + 0.1:.4f} $delay_inputs"

text, count = re.subn(r"(set_input_delay -clock clk -max )([-0-9.]+) \$delay_inputs", later, text)
if count != 1:
    sys.exit(f"{good}: {count} -max input delays on $delay_inputs")

open(bad, "w").write(text)
