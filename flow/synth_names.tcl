# register arrays to flip-flops
# The arrays are mapped here, one word per element, because synthesis would later join neighbouring
# elements that are written together into wide words and name the flip-flops after the bits of those
# words. The comparison with the RTL pairs flip-flops by name, and would pair them with the wrong elements.
yosys proc
memory -nowiden

# one flip-flop per bit of the vector word
# The top three bits of each quarter-pel component are copies of one sign bit, and synthesis would merge
# them into one flip-flop named after the highest bit. Keep holds every bit of the result word, the skid
# word and the output word in its own flip-flop, so the RTL comparison and an ECO find each RTL bit.
set vector_registers {subpel_fit*/w:result_word_q vector_output*/w:skid_word_q vector_output*/w:output_word_q
  %u %u %ci1:+$dff[Q] t:$dff %i}
select -assert-count 3 {*}$vector_registers
setattr -set keep 1 {*}$vector_registers
