# reply bit 3
changed u_lane[0-3]\.u_out_stage\.m_iq_tdata\[3\]

# ceiling clip flag, beside overrun
new u_lane0.u_lane_regs.clipped u_lane0.u_lane_regs.overrun
new u_lane1.u_lane_regs.clipped u_lane1.u_lane_regs.overrun
new u_lane2.u_lane_regs.clipped u_lane2.u_lane_regs.overrun
new u_lane3.u_lane_regs.clipped u_lane3.u_lane_regs.overrun

# flag held with the status read
new u_parser.reply_clipped[0] u_parser.reply_status[2]
new u_parser.reply_clipped[1] u_parser.reply_status[5]
new u_parser.reply_clipped[2] u_parser.reply_status[8]
new u_parser.reply_clipped[3] u_parser.reply_status[11]

# flag of each reply word
new u_lane0.u_out_stage.clipped_word[0] u_lane0.u_out_stage.word[12]
new u_lane0.u_out_stage.clipped_word[1] u_lane0.u_out_stage.word[29]
new u_lane1.u_out_stage.clipped_word[0] u_lane1.u_out_stage.word[12]
new u_lane1.u_out_stage.clipped_word[1] u_lane1.u_out_stage.word[29]
new u_lane2.u_out_stage.clipped_word[0] u_lane2.u_out_stage.word[12]
new u_lane2.u_out_stage.clipped_word[1] u_lane2.u_out_stage.word[29]
new u_lane3.u_out_stage.clipped_word[0] u_lane3.u_out_stage.word[12]
new u_lane3.u_out_stage.clipped_word[1] u_lane3.u_out_stage.word[29]
