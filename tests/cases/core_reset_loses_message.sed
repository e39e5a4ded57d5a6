# The core reset loses one message that was committed in an export queue
# before it: after a core reset that begins while exp_ready is low, the next
# message whose first word has not yet been offered leaves the arbiter with
# exp_valid held low for all its words, so the arbiter counts it sent and the
# bus never shows it. A word already offered stays offered until it moves.
/^    export_arbiter u_arbiter (/i\
    wire arbiter_valid;\
    reg  lose_armed = 1'b0;\
    reg  losing = 1'b0;\
    reg  offered = 1'b0;\
    wire lose_word = losing | (lose_armed & exp_sop & ~offered);\
\
    always @(posedge clk_inj) begin\
        offered <= exp_valid & ~exp_ready;\
        if (rst_core && !exp_ready)\
            lose_armed <= 1'b1;\
        if (arbiter_valid && exp_ready && lose_word) begin\
            lose_armed <= 1'b0;\
            losing <= !exp_eop;\
        end\
    end\
\
    assign exp_valid = arbiter_valid & ~lose_word;\

s/\.exp_valid     (exp_valid),/.exp_valid     (arbiter_valid),/
