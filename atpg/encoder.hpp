// Circuit functions as clauses
#pragma once

#include <algorithm>
#include <cadical.hpp>
#include <initializer_list>

#include "logic.hpp"

namespace atpg {

struct Rails {
    int one;
    int zero;
};

// Rails whose zero is the negation of one carry a binary value and are encoded as a single variable
class Encoder {
public:
    explicit Encoder(CaDiCaL::Solver& solver) : solver_(solver) {
        solver_.add(1);
        solver_.add(0);
        variables_ = 1;
    }

    static constexpr int True = 1;
    static constexpr int False = -1;

    int fresh() { return ++variables_; }

    void clause(std::initializer_list<int> literals) {
        for (int literal : literals) solver_.add(literal);
        solver_.add(0);
    }

    int conjunction(int a, int b) {
        if (a == False || b == False || a == -b) return False;
        if (a == True) return b;
        if (b == True || a == b) return a;
        int c = fresh();
        clause({-c, a});
        clause({-c, b});
        clause({c, -a, -b});
        return c;
    }

    int disjunction(int a, int b) { return -conjunction(-a, -b); }

    int exclusive(int a, int b) {
        if (a == False) return b;
        if (b == False) return a;
        if (a == True) return -b;
        if (b == True) return -a;
        if (a == b) return False;
        if (a == -b) return True;
        int c = fresh();
        clause({-c, a, b});
        clause({-c, -a, -b});
        clause({c, -a, b});
        clause({c, a, -b});
        return c;
    }

    static Rails constant(uint8_t value) {
        if (value == One) return {True, False};
        if (value == Zero) return {False, True};
        return {False, False};
    }

    static bool binary(Rails rails) { return rails.zero == -rails.one; }

    Rails evaluate(const Function& function, const Rails* inputs) {
        Rails stack[16];
        int top = 0;
        for (const Instruction& instruction : function.program()) {
            switch (instruction.operation) {
                case Operation::Input: stack[top++] = inputs[instruction.input]; break;
                case Operation::PushZero: stack[top++] = constant(Zero); break;
                case Operation::PushOne: stack[top++] = constant(One); break;
                case Operation::Not: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
                case Operation::And: {
                    Rails b = stack[--top];
                    Rails a = stack[top - 1];
                    int one = conjunction(a.one, b.one);
                    stack[top - 1] = {one, binary(a) && binary(b) ? -one : disjunction(a.zero, b.zero)};
                    break;
                }
                case Operation::Or: {
                    Rails b = stack[--top];
                    Rails a = stack[top - 1];
                    int one = disjunction(a.one, b.one);
                    stack[top - 1] = {one, binary(a) && binary(b) ? -one : conjunction(a.zero, b.zero)};
                    break;
                }
                case Operation::Xor: {
                    Rails b = stack[--top];
                    Rails a = stack[top - 1];
                    if (binary(a) && binary(b)) {
                        int one = exclusive(a.one, b.one);
                        stack[top - 1] = {one, -one};
                    } else {
                        stack[top - 1] = {disjunction(conjunction(a.one, b.zero), conjunction(a.zero, b.one)),
                                          disjunction(conjunction(a.one, b.one), conjunction(a.zero, b.zero))};
                    }
                    break;
                }
            }
        }
        return stack[0];
    }

private:
    CaDiCaL::Solver& solver_;
    int variables_;
};

}  // namespace atpg
