# Bad constraints: one output delay names a port that the block lacks
!done && /get_ports \{lane_op_valid\}/ { sub(/lane_op_valid/, "lane_op_vld"); done = 1 }
{ print }
