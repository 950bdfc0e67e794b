# The pool's result chain one stage short, so its result leaves at D+8
s/^  localparam int RESULT_STAGES = 5;$/  localparam int RESULT_STAGES = 4;/
