# gate inputs on one net are timed one by one, as the open timer and sign-off time them;
# timed as switching together, an AO32 with two inputs on one hold buffer made the model's
# fall hold on sts_txq_depth[2] 15 ps pessimistic at SS
set_joint_inputs 0
