function	spare	output	inputs
address bits 7:5 low	spare_g07_AND3x1_0	Y=eco2_address_high	A=_005353_ B=_005352_ C=_005351_
address bit 4 high, bit 3 low	spare_g07_NOR2x1_0	Y=eco2_address_middle	A=_005350_ B=_018461_
address bits 2 and 0 low	spare_g07_AND2x2_0	Y=eco2_address_even	A=_005348_ B=_005346_
address bits 7:3 are 00010	spare_g07_AO22x1_0	Y=eco2_address_upper	A1=eco2_address_high A2=eco2_address_middle
address bits 2:0 are 010	spare_g07_OA21x2_0	Y=eco2_address_lower	A1=eco2_address_even B=net114
address is 0x12	spare_g07_AND2x2_1	Y=eco2_revision_address	A=eco2_address_upper B=eco2_address_lower
readable term: a read of 0x12 is not a bad packet	spare_g07_AO21x1_0	Y=_025603_	A1=eco2_revision_address A2=_024987_ B=eco2_bad_packet_n
answer bit 0 set by a read of 0x12	spare_g08_AO21x1_0	Y=_033639_	A1=eco2_revision_address A2=net2144 B=eco2_answer_data_0
answer bit 2 set by a read of 0x12	spare_g10_AO21x1_0	Y=_033640_	A1=eco2_revision_address A2=net2144 B=eco2_answer_data_2
answer bit 8 set by a read of 0x12	spare_g11_AO21x1_0	Y=_031395_	A1=eco2_revision_address A2=net2143 B=eco2_answer_data_8
