net	driver	new_net
_025603_	_067595_/Y	eco2_bad_packet_n
_033639_	_075517_/Y	eco2_answer_data_0
_033640_	_075518_/Y	eco2_answer_data_2
_031395_	_073297_/Y	eco2_answer_data_8
