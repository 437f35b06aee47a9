# Registers that the change alters, beyond the new ones
# The claim holds no page for a context that was aborted meanwhile
u_walker.g_context[*].held_q
# Error and abort descriptors carry SC in address bits 9:2; the codes in use (00h, 02h,
# 08h, 13h, 80h) set only bits 0, 1, 3, 4 and 7 of SC
u_segmenter.desc_data[2]
u_segmenter.desc_data[3]
u_segmenter.desc_data[5]
u_segmenter.desc_data[6]
u_segmenter.desc_data[9]
