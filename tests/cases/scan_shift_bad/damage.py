# Broken copies of a stitched netlist: damage.py netlist folder
import re
import sys

netlist, folder = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# Scan flops in file order
name = r'(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)'
statement = re.compile(r'^\s*(SDFH\w*)\s+(' + name + r')\s*\((.*?)\)\s*;', re.S | re.M)
flops = []
for match in statement.finditer(text):
    pins = dict(re.findall(r'\.(\w+)\s*\(\s*(' + name + r')\s*\)', match.group(3)))
    flops.append((match, pins))
if len(flops) < 2:
    sys.exit('damage: no scan flops in ' + netlist)


def pin_span(match, pin):
    found = re.search(r'\.' + pin + r'\s*\(\s*(' + name + r')\s*\)', text[match.start():match.end()])
    if not found:
        sys.exit('damage: no %s pin on %s' % (pin, match.group(2)))
    return match.start() + found.start(1), match.start() + found.end(1)


def write(file_name, edits):
    result = text
    for (start, end), replacement in sorted(edits, reverse=True):
        result = result[:start] + replacement + result[end:]
    open(folder + '/' + file_name, 'w').write(result)


# One chain cut in the middle
middle, _ = flops[len(flops) // 2]
write('cut_chain.v', [(pin_span(middle, 'SI'), "1'b0")])
print('damage: SI of %s tied low in cut_chain.v' % middle.group(2))

# Two neighbours in a chain with their SI nets swapped. The first then
# shifts into itself and drops out of the chain.
owner = {pins['QN']: match for match, pins in flops if 'QN' in pins}
for match, pins in flops:
    previous = owner.get(pins.get('SI'))
    if previous is not None and previous is not match:
        break
else:
    sys.exit('damage: no flop takes SI straight from another QN')
first, second = pin_span(previous, 'SI'), pin_span(match, 'SI')
write('swapped_si.v', [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])])
print('damage: SI nets of %s and %s swapped in swapped_si.v' % (previous.group(2), match.group(2)))

# One flop left in capture while the rest shift
write('scan_enable_low.v', [(pin_span(middle, 'SE'), "1'b0")])
print('damage: SE of %s tied low in scan_enable_low.v' % middle.group(2))
