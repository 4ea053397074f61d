Record of figures met
=====================

Each of dunker_rm, dunker_rm_1g and dunker_rm_square_1g meets every target.
The configuration dunker_rm_square_fast is not one of the four.
