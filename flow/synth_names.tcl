# register arrays to flip-flops
# The arrays are mapped here, one word per element, because synthesis would later join neighbouring
# elements that are written together into wide words and name the flip-flops after the bits of those
# words. The comparison with the RTL pairs flip-flops by name, and would pair them with the wrong elements.
yosys proc
memory -nowiden
